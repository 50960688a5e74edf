module csa_link_rx #(
  parameter  int HDR_QUEUE_DEPTH = 8,
  localparam int COUNT_WIDTH     = $clog2(HDR_QUEUE_DEPTH) + 2,
  localparam int FREE_WIDTH      = $clog2(HDR_QUEUE_DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        xrst,

  // lrx port
  input  logic                        lrx_valid,
  output logic                        lrx_ready,
  input  logic [255:0]                lrx_data,
  input  logic [5:0]                  lrx_slot,
  input  logic                        lrx_first,
  output logic [7:0]                  lrx_crd,

  // ingress request and response queues, write side, one entry per slot
  output logic [1:0]                  ireq_wr_valid,
  output logic [1:0]                  irsp_wr_valid,
  output csa_pkg::msg_t [1:0]         queue_wr_data,
  input  logic [FREE_WIDTH-1:0]       ireq_wr_freed,
  input  logic [FREE_WIDTH-1:0]       irsp_wr_freed,
  input  logic [COUNT_WIDTH-1:0]      ireq_wr_count,
  input  logic [COUNT_WIDTH-1:0]      ireq_wr_read_count,
  input  logic [COUNT_WIDTH-1:0]      irsp_wr_count,
  input  logic [COUNT_WIDTH-1:0]      irsp_wr_read_count,

  // ingress line buffer, write side
  input  logic [5:0]                  ilb_wr_line,
  output logic                        ilb_wr_alloc,
  output logic                        ilb_wr_release,
  output logic [1:0]                  ilb_wr_en,
  output logic [1:0][5:0]             ilb_wr_idx,
  output logic [1:0][1:0]             ilb_wr_quarter,
  output logic [3:0]                  ilb_wr_swap,
  output logic [1:0][127:0]           ilb_wr_slot_data,
  input  logic [6:0]                  ilb_wr_lines_freed,
  input  logic [6:0]                  ilb_wr_lines_held,

  // snoop filter
  output logic [1:0]                  snp_valid,
  output csa_pkg::hdr_t [1:0]         snp_hdr,
  output logic [1:0][COUNT_WIDTH-1:0] snp_rsp_mark,
  input  logic [1:0]                  snp_credit,
  output logic [1:0]                  go_valid,
  output logic [1:0][37:0]            go_addr,
  output logic [1:0][11:0]            go_txn,
  output logic [1:0]                  go_wb_valid,
  output logic [1:0][37:0]            go_wb_addr,

  // bad slots of the emulator receiver, as a toggle in the emulator domain
  input  logic                        emu_bad_slot_toggle,

  // counters and status
  output logic                        lrx_flit,
  output logic                        bad_slot
);

  import csa_pkg::*;

  localparam logic [6:0] QUEUE_PLACES = 7'(HDR_QUEUE_DEPTH);
  localparam logic [6:0] LINE_PLACES  = 7'(LINES);

  logic rst_q;

  // The decode and the credit count follow the crossing reset one cycle
  // late: a header that the held queue ignores in that cycle is still
  // counted as held, and is given back with the rest.
  logic hold;

  always_ff @(posedge clk) begin
    if (rst || rst_q)
      rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    hold <= xrst;
  end

  // port registers
  logic [255:0] beat_data;
  logic [5:0]   beat_slot;
  logic         beat_first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lrx_ready  <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      lrx_ready  <= !rst_q;
      beat_first <= lrx_valid && lrx_ready && lrx_first;
    end
  end

  // The slot types stand for the beat's valid: they are cleared without a
  // beat, so that the decode needs no valid. They are not cleared by the
  // reset, because a beat taken just before it must still be decoded, and
  // lrx_ready is low from then on.
  always_ff @(posedge clk) begin
    beat_slot <= lrx_valid && lrx_ready ? lrx_slot : 6'd0;
    beat_data <= lrx_data;
  end

  // pending data header
  logic [2:0]  pend_count;
  logic        pend_keep;
  logic        pend_rsp;
  hdr_t        pend_hdr;
  logic [5:0]  pend_line;

  // slot decode, one queue entry at most from each slot
  logic [2:0]        count;
  logic              keep;
  logic              to_rsp;
  hdr_t              header;
  logic [5:0]        line;
  logic              alloc;
  logic              alloc_slot;
  logic              bad;
  logic [2:0]        slot_type;
  hdr_t              content;
  logic [1:0]        req_push;
  logic [1:0]        rsp_push;
  msg_t [1:0]        push_msg;
  logic [1:0]        snp_push;
  hdr_t [1:0]        snp_msg;
  logic [1:0][COUNT_WIDTH-1:0] snp_mark;
  logic [1:0]        lb_en;
  logic [1:0][5:0]   lb_idx;
  logic [1:0][1:0]   lb_quarter;
  logic              lb_swap;
  logic [1:0]        req_taken;
  logic [1:0]        rsp_taken;
  logic [1:0]        req_dropped;
  logic [1:0]        rsp_dropped;
  logic [1:0]        line_dropped;
  logic [COUNT_WIDTH-1:0] rsp_total;
  logic [COUNT_WIDTH-1:0] rsp_seen;

  always_comb begin
    count        = pend_count;
    keep         = pend_keep && !hold;
    to_rsp       = pend_rsp;
    header       = pend_hdr;
    line         = pend_line;
    alloc        = 1'b0;
    alloc_slot   = 1'b0;
    bad          = 1'b0;
    req_push     = '0;
    rsp_push     = '0;
    push_msg     = '0;
    snp_push     = '0;
    snp_msg      = '0;
    snp_mark     = '0;
    lb_en        = '0;
    lb_idx       = '0;
    lb_quarter   = '0;
    req_taken    = '0;
    rsp_taken    = '0;
    req_dropped  = '0;
    rsp_dropped  = '0;
    line_dropped = '0;
    rsp_seen     = rsp_total;

    for (int s = 0; s < 2; s++) begin
      slot_type   = beat_slot[3*s +: 3];
      content     = beat_data[128*s +: 128];
      lb_idx[s]   = line;
      push_msg[s] = {6'd0, content};

      case (slot_type)
        SLOT_EMPTY: ;

        SLOT_DATA: begin
          if (count != 3'd0) begin
            lb_en[s]      = keep;
            lb_idx[s]     = line;
            lb_quarter[s] = 2'(3'd4 - count);
            count         = count - 3'd1;
            if (count == 3'd0 && keep) begin
              rsp_push[s] = to_rsp;
              req_push[s] = !to_rsp;
              push_msg[s] = {line, header};
            end
          end else begin
            bad = 1'b1;
          end
        end

        SLOT_REQ, SLOT_RSP: begin
          if (count != 3'd0 || hold) begin
            // A header inside a line ends the pending header early and
            // is itself dropped, so that a slot gives one entry at most.
            if (count != 3'd0) begin
              bad         = 1'b1;
              rsp_push[s] = keep && to_rsp;
              req_push[s] = keep && !to_rsp;
              push_msg[s] = {line, header};
              count       = 3'd0;
            end
            rsp_dropped[s] = slot_type == SLOT_RSP;
            req_dropped[s] = slot_type == SLOT_REQ;
            if (content[64]) begin
              line_dropped[s] = 1'b1;
              count           = 3'd4;
              keep            = 1'b0;
            end
          end else begin
            rsp_taken[s] = slot_type == SLOT_RSP;
            req_taken[s] = slot_type == SLOT_REQ;
            if (content[64]) begin
              alloc      = 1'b1;
              alloc_slot = 1'(s);
              count      = 3'd4;
              keep       = 1'b1;
              to_rsp     = slot_type == SLOT_RSP;
              header     = content;
              line       = ilb_wr_line;
            end else begin
              rsp_push[s] = slot_type == SLOT_RSP;
              req_push[s] = slot_type == SLOT_REQ;
            end
          end
        end

        SLOT_SNP: begin
          // host snoops carry no line: any data that follows is dropped
          if (count != 3'd0) begin
            bad         = 1'b1;
            rsp_push[s] = keep && to_rsp;
            req_push[s] = keep && !to_rsp;
            push_msg[s] = {line, header};
            count       = 3'd0;
          end
          if (rsp_push[s])
            rsp_seen = rsp_seen + COUNT_WIDTH'(1);
          snp_push[s]    = 1'b1;
          snp_msg[s]     = content;
          snp_msg[s][64] = 1'b0;
          snp_mark[s]    = rsp_seen;
          if (content[64]) begin
            line_dropped[s] = 1'b1;
            count           = 3'd4;
            keep            = 1'b0;
          end
        end

        default: bad = 1'b1;
      endcase

      if (slot_type != SLOT_SNP && rsp_push[s])
        rsp_seen = rsp_seen + COUNT_WIDTH'(1);
    end
  end

  assign ilb_wr_alloc = alloc;

  // A data header whose line has not fully arrived when the reset starts is
  // dropped, and its line goes back to the allocator.
  assign ilb_wr_release = rst_q && pend_count != 3'd0 && pend_keep;

  // slot 0 goes to the odd macro pair, or slot 1 to the even one
  assign lb_swap = lb_en[0] ? lb_quarter[0][0] : !lb_quarter[1][0];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pend_count <= '0;
      pend_keep  <= 1'b0;
      pend_rsp   <= 1'b0;
      pend_line  <= '0;
    end else begin
      pend_count <= count;
      pend_keep  <= keep;
      pend_rsp   <= to_rsp;
      pend_line  <= line;
    end
  end

  // The response count follows the queue's own write count while the queue
  // is held, since a link reset alone leaves the queue as it is.
  always_ff @(posedge clk) begin
    rsp_total <= hold ? irsp_wr_count : rsp_seen;
  end

  always_ff @(posedge clk) begin
    if (alloc)
      pend_hdr <= beat_data[128 * alloc_slot +: 128];
  end

  // queue, line buffer and filter outputs
  logic [1:0] go_found;
  logic [1:0] go_wb_found;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ireq_wr_valid <= '0;
      irsp_wr_valid <= '0;
      ilb_wr_en     <= '0;
      snp_valid     <= '0;
    end else begin
      ireq_wr_valid <= req_push;
      irsp_wr_valid <= rsp_push;
      ilb_wr_en     <= lb_en;
      snp_valid     <= {&snp_push, |snp_push};
    end
  end

  // A grant that the response queue took goes to the request tracker also
  // when the link reset has begun since, because the grant reaches the model
  // and the tracker keeps the reads that ltx took whole. The queue write
  // itself is already cleared by the reset, so nothing else passes here.
  // The same holds for a GO_WB, which ends a write-back that the filter keeps across the reset.
  always_ff @(posedge clk) begin
    go_valid    <= {&go_found, |go_found};
    go_wb_valid <= go_wb_found;
  end

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      go_found[entry]    = irsp_wr_valid[entry] && (hdr_opcode(queue_wr_data[entry].hdr) == OP_GO_S ||
                                                    hdr_opcode(queue_wr_data[entry].hdr) == OP_GO_O);
      go_wb_found[entry] = irsp_wr_valid[entry] && hdr_opcode(queue_wr_data[entry].hdr) == OP_GO_WB;
    end
  end

  // The swap steers 256 bits of line data, so it is kept once for every 64
  // bits. A copy loads on a write and whenever it differs from its input,
  // which keeps synthesis from merging the copies.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++)
      if (lb_en != 2'b00 || ilb_wr_swap[copy] != lb_swap)
        ilb_wr_swap[copy] <= lb_swap;
  end

  always_ff @(posedge clk) begin
    queue_wr_data    <= push_msg;
    ilb_wr_idx       <= lb_idx;
    ilb_wr_quarter   <= lb_quarter;
    ilb_wr_slot_data <= beat_data;
    snp_hdr[0]       <= snp_push[0] ? snp_msg[0] : snp_msg[1];
    snp_hdr[1]       <= snp_msg[1];
    snp_rsp_mark[0]  <= snp_push[0] ? snp_mark[0] : snp_mark[1];
    snp_rsp_mark[1]  <= snp_mark[1];
    go_addr[0]       <= go_found[0] ? queue_wr_data[0].hdr[63:26] : queue_wr_data[1].hdr[63:26];
    go_addr[1]       <= queue_wr_data[1].hdr[63:26];
    go_txn[0]        <= go_found[0] ? queue_wr_data[0].hdr[19:8] : queue_wr_data[1].hdr[19:8];
    go_txn[1]        <= queue_wr_data[1].hdr[19:8];
    go_wb_addr[0]    <= queue_wr_data[0].hdr[63:26];
    go_wb_addr[1]    <= queue_wr_data[1].hdr[63:26];
  end

  // credits
  logic       hold_q;
  logic       restart;
  logic [6:0] req_held;
  logic [6:0] rsp_held;
  logic [6:0] line_held;
  logic [6:0] req_owed_base;
  logic [6:0] rsp_owed_base;
  logic [FREE_WIDTH-1:0] req_freed_q;
  logic [FREE_WIDTH-1:0] rsp_freed_q;
  logic [6:0] req_owed;
  logic [6:0] rsp_owed;
  logic [6:0] line_owed;
  logic [6:0] snp_owed;
  logic [1:0] req_return;
  logic [1:0] rsp_return;
  logic [1:0] line_return;
  logic [1:0] snp_return;
  logic       hold_rise;
  logic       resume;
  logic [COUNT_WIDTH-1:0] req_stored;
  logic [COUNT_WIDTH-1:0] rsp_stored;

  function automatic logic [1:0] up_to_two(logic [6:0] owed);
    return owed > 7'd2 ? 2'd2 : owed[1:0];
  endfunction

  function automatic logic [6:0] ones(logic [1:0] flags);
    return 7'(flags[0]) + 7'(flags[1]);
  endfunction

  // The request and response places owed are kept one cycle behind and
  // completed here from the last cycle's freed places and returns, so that
  // the freed counts, which come straight from the queues' synchronizers,
  // pass only the return logic on their way to lrx_crd.
  assign req_owed = req_owed_base + 7'(req_freed_q) - 7'(lrx_crd[1:0]);
  assign rsp_owed = rsp_owed_base + 7'(rsp_freed_q) - 7'(lrx_crd[5:4]);

  // places freed in this cycle may be returned at once
  assign hold_rise   = hold && !hold_q;
  assign req_return  = restart ? 2'd0 : up_to_two(req_owed + 7'(ireq_wr_freed));
  assign rsp_return  = restart ? 2'd0 : up_to_two(rsp_owed + 7'(irsp_wr_freed));
  assign line_return = restart ? 2'd0 : up_to_two(line_owed + ilb_wr_lines_freed);
  assign snp_return  = up_to_two(snp_owed + 7'(snp_credit));

  // Places held by the partner's traffic are all given back when the
  // crossing reset rises, since that reset empties the queues and line
  // buffer. A link reset alone leaves them filled, so until the queues are
  // released the counts are taken from what the queues and line buffer
  // still hold, as their writers see it. In the first released cycle the
  // queues' freed counts are live again and are added as usual. The
  // difference is taken at the width of the counts, because they wrap.
  assign resume     = restart && hold;
  assign req_stored = ireq_wr_count - ireq_wr_read_count;
  assign rsp_stored = irsp_wr_count - irsp_wr_read_count;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      hold_q    <= 1'b1;
      restart   <= 1'b1;
      req_held  <= '0;
      rsp_held  <= '0;
      line_held <= '0;
      req_owed_base <= QUEUE_PLACES;
      rsp_owed_base <= QUEUE_PLACES;
      req_freed_q   <= '0;
      rsp_freed_q   <= '0;
      line_owed     <= LINE_PLACES;
      snp_owed  <= 7'(SNOOP_CREDITS);
    end else begin
      hold_q <= hold;
      if (!hold)
        restart <= 1'b0;
      if (resume) begin
        req_held  <= 7'(req_stored) - 7'(ireq_wr_freed);
        rsp_held  <= 7'(rsp_stored) - 7'(irsp_wr_freed);
        line_held <= ilb_wr_lines_held;
      end else if (hold) begin
        req_held  <= '0;
        rsp_held  <= '0;
        line_held <= '0;
      end else begin
        req_held  <= req_held + ones(req_taken) - 7'(ireq_wr_freed);
        rsp_held  <= rsp_held + ones(rsp_taken) - 7'(irsp_wr_freed);
        line_held <= line_held + 7'(alloc) - ilb_wr_lines_freed;
      end
      if (resume) begin
        req_owed_base <= QUEUE_PLACES - 7'(req_stored);
        rsp_owed_base <= QUEUE_PLACES - 7'(rsp_stored);
        line_owed     <= LINE_PLACES - ilb_wr_lines_held;
      end else begin
        req_owed_base <= req_owed + (restart ? 7'd0 : ones(req_dropped)) + (hold_rise ? req_held : 7'd0);
        rsp_owed_base <= rsp_owed + (restart ? 7'd0 : ones(rsp_dropped)) + (hold_rise ? rsp_held : 7'd0);
        line_owed     <= line_owed - 7'(line_return) + ilb_wr_lines_freed + (restart ? 7'd0 : ones(line_dropped))
                         + (hold_rise ? line_held : 7'd0);
      end
      req_freed_q   <= ireq_wr_freed;
      rsp_freed_q   <= irsp_wr_freed;
      snp_owed  <= snp_owed - 7'(snp_return) + 7'(snp_credit);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      lrx_crd <= '0;
    else if (rst_q)
      lrx_crd <= '0;
    else
      lrx_crd <= {line_return, rsp_return, snp_return, req_return};
  end

  // flit count and bad slots
  logic emu_bad_sync;
  logic emu_bad_seen;

  csa_sync #(.WIDTH(1)) u_bad_sync (
    .clk (clk),
    .d   (emu_bad_slot_toggle),
    .q   (emu_bad_sync)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      lrx_flit     <= 1'b0;
      bad_slot     <= 1'b0;
      emu_bad_seen <= emu_bad_sync;
    end else begin
      lrx_flit     <= beat_first;
      bad_slot     <= bad || emu_bad_sync != emu_bad_seen;
      emu_bad_seen <= emu_bad_sync;
    end
  end

endmodule
