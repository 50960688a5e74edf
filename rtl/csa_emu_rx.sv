module csa_emu_rx #(
  parameter  int HDR_QUEUE_DEPTH = 8,
  localparam int FREE_WIDTH      = $clog2(HDR_QUEUE_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  xrst,
  input  logic                  link_reset,

  // erx port
  input  logic                  erx_valid,
  output logic                  erx_ready,
  input  logic [255:0]          erx_data,
  input  logic [5:0]            erx_slot,
  output logic [7:0]            erx_crd,

  // egress request, snoop and response queues, write side, one entry per slot
  output logic [1:0]            ereq_wr_valid,
  output logic [1:0]            esnp_wr_valid,
  output logic [1:0]            ersp_wr_valid,
  output csa_pkg::msg_t [1:0]   queue_wr_data,
  input  logic [FREE_WIDTH-1:0] ereq_wr_freed,
  input  logic [FREE_WIDTH-1:0] esnp_wr_freed,
  input  logic [FREE_WIDTH-1:0] ersp_wr_freed,

  // egress line buffer, write side
  input  logic [5:0]            elb_wr_line,
  output logic                  elb_wr_alloc,
  output logic [1:0]            elb_wr_en,
  output logic [1:0][5:0]       elb_wr_idx,
  output logic [1:0][1:0]       elb_wr_quarter,
  output logic [3:0]            elb_wr_swap,
  output logic [1:0][127:0]     elb_wr_slot_data,
  input  logic [6:0]            elb_wr_lines_freed,

  // bad slots, toggled once for each beat that holds one
  output logic                  bad_slot_toggle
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

  // Port registers. A link reset alone leaves them open, since it leaves the
  // egress queues as they are. They close only while a link reset takes
  // part in the reset handshake.
  logic [255:0] beat_data;
  logic [5:0]   beat_slot;

  // The slot types stand for the beat's valid: they are cleared without a
  // beat, so that the decode needs no valid.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      erx_ready <= 1'b0;
      beat_slot <= '0;
    end else begin
      erx_ready <= !rst_q && !link_reset;
      beat_slot <= erx_valid && erx_ready ? erx_slot : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= erx_data;
  end

  // pending data header
  logic [2:0] pend_count;
  logic       pend_keep;
  logic [1:0] pend_channel;
  hdr_t       pend_hdr;
  logic [5:0] pend_line;

  // slot decode, one queue entry at most from each slot; channels are
  // numbered by slot type
  logic [2:0]       count;
  logic             keep;
  logic [1:0]       channel;
  hdr_t             header;
  logic [5:0]       line;
  logic             alloc;
  logic             alloc_slot;
  logic             bad;
  logic [2:0]       slot_type;
  hdr_t             content;
  logic [1:0][1:0]  push_channel;
  msg_t [1:0]       push_msg;
  logic [1:0]       lb_en;
  logic [1:0][5:0]  lb_idx;
  logic [1:0][1:0]  lb_quarter;
  logic             lb_swap;
  logic [3:1][1:0]  taken;
  logic [3:1][1:0]  dropped;
  logic [1:0]       line_dropped;

  always_comb begin
    count        = pend_count;
    keep         = pend_keep && !hold;
    channel      = pend_channel;
    header       = pend_hdr;
    line         = pend_line;
    alloc        = 1'b0;
    alloc_slot   = 1'b0;
    bad          = 1'b0;
    push_channel = '0;
    push_msg     = '0;
    lb_en        = '0;
    lb_idx       = '0;
    lb_quarter   = '0;
    taken        = '0;
    dropped      = '0;
    line_dropped = '0;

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
              push_channel[s] = channel;
              push_msg[s]     = {line, header};
            end
          end else begin
            bad = 1'b1;
          end
        end

        SLOT_REQ, SLOT_SNP, SLOT_RSP: begin
          if (count != 3'd0 || hold) begin
            // A header inside a line ends the pending header early and
            // is itself dropped, so that a slot gives one entry at most.
            if (count != 3'd0) begin
              bad             = 1'b1;
              push_channel[s] = keep ? channel : 2'd0;
              push_msg[s]     = {line, header};
              count           = 3'd0;
            end
            dropped[slot_type[1:0]][s] = 1'b1;
            if (content[64]) begin
              line_dropped[s] = 1'b1;
              count           = 3'd4;
              keep            = 1'b0;
            end
          end else begin
            taken[slot_type[1:0]][s] = 1'b1;
            if (content[64]) begin
              alloc      = 1'b1;
              alloc_slot = 1'(s);
              count      = 3'd4;
              keep       = 1'b1;
              channel    = slot_type[1:0];
              header     = content;
              line       = elb_wr_line;
            end else begin
              push_channel[s] = slot_type[1:0];
            end
          end
        end

        default: bad = 1'b1;
      endcase
    end
  end

  assign elb_wr_alloc = alloc;

  // slot 0 goes to the odd macro pair, or slot 1 to the even one
  assign lb_swap = lb_en[0] ? lb_quarter[0][0] : !lb_quarter[1][0];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pend_count   <= '0;
      pend_keep    <= 1'b0;
      pend_channel <= 2'd1;
      pend_line    <= '0;
    end else begin
      pend_count   <= count;
      pend_keep    <= keep;
      pend_channel <= channel;
      pend_line    <= line;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc)
      pend_hdr <= beat_data[128 * alloc_slot +: 128];
  end

  // queue and line buffer outputs
  logic [3:1][1:0] push;

  always_comb begin
    for (int ch = 1; ch <= 3; ch++)
      for (int s = 0; s < 2; s++)
        push[ch][s] = push_channel[s] == 2'(ch);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ereq_wr_valid <= '0;
      esnp_wr_valid <= '0;
      ersp_wr_valid <= '0;
      elb_wr_en     <= '0;
    end else begin
      ereq_wr_valid <= push[1];
      esnp_wr_valid <= push[2];
      ersp_wr_valid <= push[3];
      elb_wr_en     <= lb_en;
    end
  end

  // The swap steers 256 bits of line data, so it is kept once for every 64
  // bits. A copy loads on a write and whenever it differs from its input,
  // which keeps synthesis from merging the copies.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++)
      if (lb_en != 2'b00 || elb_wr_swap[copy] != lb_swap)
        elb_wr_swap[copy] <= lb_swap;
  end

  always_ff @(posedge clk) begin
    queue_wr_data    <= push_msg;
    elb_wr_idx       <= lb_idx;
    elb_wr_quarter   <= lb_quarter;
    elb_wr_slot_data <= beat_data;
  end

  // credits
  logic            hold_q;
  logic            restart;
  logic [3:1][6:0] held;
  logic [3:1][6:0] owed_base;
  logic [3:1][FREE_WIDTH-1:0] freed_q;
  logic [3:1][6:0] owed;
  logic [3:1][1:0] hdr_return;
  logic [3:1][6:0] freed;
  logic [6:0]      line_held;
  logic [6:0]      line_owed;
  logic [1:0]      line_return;
  logic            hold_rise;

  function automatic logic [1:0] up_to_two(logic [6:0] value);
    return value > 7'd2 ? 2'd2 : value[1:0];
  endfunction

  function automatic logic [6:0] ones(logic [1:0] flags);
    return 7'(flags[0]) + 7'(flags[1]);
  endfunction

  assign freed[1]    = 7'(ereq_wr_freed);
  assign freed[2]    = 7'(esnp_wr_freed);
  assign freed[3]    = 7'(ersp_wr_freed);
  assign hold_rise   = hold && !hold_q;
  // places freed in this cycle may be returned at once
  assign line_return = restart ? 2'd0 : up_to_two(line_owed + elb_wr_lines_freed);

  // The header places owed are kept one cycle behind and completed here
  // from the last cycle's freed places and returns, so that the freed
  // counts, which come straight from the queues' synchronizers, pass only
  // the return logic on their way to erx_crd.
  always_comb begin
    for (int ch = 1; ch <= 3; ch++) begin
      owed[ch]       = owed_base[ch] + 7'(freed_q[ch]) - 7'(erx_crd[2*(ch-1) +: 2]);
      hdr_return[ch] = restart ? 2'd0 : up_to_two(owed[ch] + freed[ch]);
    end
  end

  // Places held by the partner's traffic are all given back when the
  // crossing reset rises, since the reset empties the queues and line buffer.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      hold_q    <= 1'b1;
      restart   <= 1'b1;
      held      <= '0;
      line_held <= '0;
      owed_base <= {3{QUEUE_PLACES}};
      freed_q   <= '0;
      line_owed <= LINE_PLACES;
    end else begin
      hold_q <= hold;
      if (!hold)
        restart <= 1'b0;
      for (int ch = 1; ch <= 3; ch++) begin
        held[ch] <= hold ? 7'd0 : held[ch] + ones(taken[ch]) - freed[ch];
        owed_base[ch] <= owed[ch] + (restart ? 7'd0 : ones(dropped[ch])) + (hold_rise ? held[ch] : 7'd0);
        freed_q[ch]   <= FREE_WIDTH'(freed[ch]);
      end
      line_held <= hold ? 7'd0 : line_held + 7'(alloc) - elb_wr_lines_freed;
      line_owed <= line_owed - 7'(line_return) + elb_wr_lines_freed + (restart ? 7'd0 : ones(line_dropped))
                   + (hold_rise ? line_held : 7'd0);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      erx_crd <= '0;
    else if (rst_q)
      erx_crd <= '0;
    else
      erx_crd <= {line_return, hdr_return[3], hdr_return[2], hdr_return[1]};
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      bad_slot_toggle <= 1'b0;
    else if (bad)
      bad_slot_toggle <= !bad_slot_toggle;
  end

endmodule
