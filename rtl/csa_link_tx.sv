module csa_link_tx
  import csa_pkg::*;
#(
  parameter int ANS_DEPTH     = 8,
  parameter int REQ_OUT_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 emu_reset,

  output logic                 ltx_valid,
  input  logic                 ltx_ready,
  output logic [255:0]         ltx_data,
  output logic [5:0]           ltx_slot,
  output logic                 ltx_first,
  input  logic [7:0]           ltx_crd,

  input  logic                 ans_valid,
  input  msg_t                 ans_msg,
  input  tag_t                 ans_tag,
  input  logic                 ans_from_wb,
  output logic [1:0]           ans_credit,

  input  logic                 rqo_valid,
  input  msg_t                 rqo_msg,
  input  tag_t                 rqo_tag,
  input  logic                 rqo_track,
  output logic                 rqo_credit,
  output logic                 wb_done_valid,
  output logic [37:0]          wb_done_addr,

  input  logic [1:0]           ersp_rd_avail,
  input  msg_t [1:0]           ersp_rd_data,
  input  logic [1:0][3:0]      ersp_rd_pos,
  output logic [1:0]           ersp_rd_take,

  // messages sent whole on ltx, and write-back data that an answer has taken
  output logic                 sent_valid,
  output tag_t [1:0]           sent_tag,
  output logic                 sent_late_valid,
  output tag_t [1:0]           sent_late_tag,
  output logic                 given_valid,
  output tag_t                 given_tag,
  output logic                 given_freed,

  output logic [1:0]           elb_rd_en,
  output logic [1:0][5:0]      elb_rd_idx,
  output logic [1:0][1:0]      elb_rd_quarter,
  input  logic [1:0][127:0]    elb_rd_slot_data,
  output logic                 elb_rd_free,
  output logic [5:0]           elb_rd_free_line,

  output logic                 ltx_flit,
  output logic                 link_busy
);

  localparam int AW         = $clog2(ANS_DEPTH);
  localparam int QW         = $clog2(REQ_OUT_DEPTH);
  localparam int RSP_DEPTH  = 4;
  localparam int SKID_DEPTH = 4;
  localparam int PLACES     = SKID_DEPTH + 1;

  // slot sources
  localparam logic [1:0] SRC_NONE = 2'd0;
  localparam logic [1:0] SRC_ANS  = 2'd1;
  localparam logic [1:0] SRC_RSP  = 2'd2;
  localparam logic [1:0] SRC_REQ  = 2'd3;

  // An answer whose line an emulator reset dropped leaves as the adapter's own RSP_I, with the
  // snoop's txn and addr and no data. Its attr is cleared as well, since only the model's unchanged
  // response may carry the model's attr.
  function automatic msg_t strip(msg_t m);
    msg_t result;
    result = m;
    if (hdr_data(m.hdr)) begin
      result.hdr[7:0]    = OP_RSP_I;
      result.hdr[64]     = 1'b0;
      result.hdr[127:65] = '0;
    end
    return result;
  endfunction

  logic rst_q;
  logic emu_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    if (rst_q)
      emu_q <= 1'b0;
    else
      emu_q <= emu_reset;
  end

  // decision results used by the queues below
  logic [1:0] pick0;
  logic [1:0] pick1;
  logic       decide;
  logic [1:0] take_ans;
  logic [1:0] take_rsp;
  logic [1:0] take_req;

  // answer fifo, with counts, pointers and flags in registers so the decision starts from flops
  msg_t                 ans_store [ANS_DEPTH];
  tag_t                 ans_tags  [ANS_DEPTH];
  tag_t [1:0]           ans_view_tag;
  tag_t                 ans_in_tag;
  logic                 head_given;
  tag_t                 head_given_tag;
  logic                 head_given_freed;
  logic [ANS_DEPTH-1:0] ans_wb;
  logic [ANS_DEPTH-1:0] ans_strip;
  logic [ANS_DEPTH-1:0] ans_pending;
  logic [AW-1:0]        ans_wr;
  logic [AW-1:0]        ans_dec;
  logic [AW-1:0]        ans_dec1;
  logic [ANS_DEPTH-1:0] ans_dec_hot;
  logic [AW:0]          ans_count;
  logic [AW:0]          ans_base;
  logic                 ans_c1;
  logic                 ans_c2;
  msg_t                 ans_in;
  logic                 ans_in_wb;
  logic [1:0]           ans_have;
  msg_t [1:0]           ans_view;
  logic [1:0]           ans_view_wb;
  logic [1:0]           ans_view_data;
  logic [1:0]           ans_head_data;
  logic [1:0]           ans_taken;
  logic                 resolve;
  logic                 resolve_found;
  msg_t                 ans_head;

  assign ans_in     = emu_q ? strip(ans_msg) : ans_msg;
  assign ans_in_tag = emu_q ? tag_t'('0) : ans_tag;
  assign ans_in_wb = ans_from_wb && !emu_q;
  assign ans_head  = ans_strip[ans_dec] ? strip(ans_store[ans_dec]) : ans_store[ans_dec];
  assign ans_base  = ans_count + (AW+1)'(ans_valid);
  assign ans_taken = 2'(take_ans[0]) + 2'(take_ans[1]);

  // The beat decision reads the flags of each view through the one-hot head, because the binary
  // pointers also select the 134-bit words and their fanout would stand in front of the decision.
  // Each flag is an and-or over the entries, since a plain copy of a register bit would give that
  // register its name in synthesis.
  always_comb begin
    ans_head_data = '0;
    for (int a = 0; a < ANS_DEPTH; a++) begin
      ans_head_data[0] = ans_head_data[0] || (ans_dec_hot[a] && hdr_data(ans_store[a].hdr) && !ans_strip[a]);
      ans_head_data[1] = ans_head_data[1] || (ans_dec_hot[(a + ANS_DEPTH - 1) % ANS_DEPTH] && hdr_data(ans_store[a].hdr) && !ans_strip[a]);
    end
    ans_have[0]      = ans_c1 || ans_valid;
    ans_view[0]      = ans_c1 ? ans_head : ans_in;
    ans_view_wb[0]   = ans_c1 ? (ans_wb & ans_dec_hot) != '0 : ans_in_wb;
    ans_view_data[0] = ans_c1 ? ans_head_data[0] : hdr_data(ans_in.hdr);
    ans_have[1]      = ans_c2 || (ans_c1 && ans_valid);
    ans_view[1]      = ans_c2 ? (ans_strip[ans_dec1] ? strip(ans_store[ans_dec1]) : ans_store[ans_dec1]) : ans_in;
    ans_view_wb[1]   = ans_c2 ? (ans_wb & {ans_dec_hot[ANS_DEPTH-2:0], ans_dec_hot[ANS_DEPTH-1]}) != '0 : ans_in_wb;
    ans_view_data[1] = ans_c2 ? ans_head_data[1] : hdr_data(ans_in.hdr);
    ans_view_tag[0]  = ans_c1 ? ans_tags[ans_dec] : ans_in_tag;
    ans_view_tag[1]  = ans_c2 ? ans_tags[ans_dec1] : ans_in_tag;
  end

  // request-out fifo
  msg_t                     req_store [REQ_OUT_DEPTH];
  tag_t                     req_tags  [REQ_OUT_DEPTH];
  tag_t [1:0]               req_view_tag;
  tag_t                     resolve_tag;
  logic [REQ_OUT_DEPTH-1:0] req_track;
  logic [REQ_OUT_DEPTH-1:0] req_drop;
  logic [REQ_OUT_DEPTH-1:0] req_pending;
  logic [QW-1:0]            req_wr;
  logic [QW-1:0]            req_dec;
  logic [QW-1:0]            req_dec1;
  logic [REQ_OUT_DEPTH-1:0] req_dec_hot;
  logic [QW:0]              req_count;
  logic [QW:0]              req_base;
  logic                     req_c1;
  logic                     req_c2;
  logic [1:0]               req_have;
  msg_t [1:0]               req_view;
  logic [1:0]               req_view_track;
  logic [1:0]               req_view_drop;
  logic [1:0]               req_view_data;
  logic [1:0]               req_view_wait;
  logic [REQ_OUT_DEPTH-1:0] req_match;
  logic [REQ_OUT_DEPTH-1:0] head_same;
  logic [REQ_OUT_DEPTH-1:0] resolve_pick;
  logic [5:0]               resolve_line;
  logic                     pair_found [REQ_OUT_DEPTH/2];
  logic [5:0]               pair_line [REQ_OUT_DEPTH/2];
  logic [1:0]               req_taken;
  logic [QW:0]              req_left;
  logic                     req_write;

  assign req_write = rqo_valid && !emu_q;
  assign req_base  = req_count + (QW+1)'(rqo_valid);
  assign req_taken = 2'(take_req[0]) + 2'(take_req[1]);

  // A request, an eviction or a write-back that finds an answer with data of
  // its line in the answer fifo waits until every answer written before it
  // has been taken. Answers leave in order, so a count of them suffices.
  logic [REQ_OUT_DEPTH-1:0][AW:0] req_ahead;
  logic [REQ_OUT_DEPTH-1:0]       req_wait;
  logic                           rqo_behind;

  // The address of every answer entry is compared with that of every request entry when the later
  // of the two is written, and kept in registers, so the search at the head starts from flops.
  // Only bits 63:26 are compared, which neither strip nor a resolve changes.
  logic [ANS_DEPTH-1:0][REQ_OUT_DEPTH-1:0] same_line;
  logic [REQ_OUT_DEPTH-1:0]                ans_in_same;
  logic [ANS_DEPTH-1:0]                    rqo_same;

  always_comb begin
    for (int r = 0; r < REQ_OUT_DEPTH; r++)
      ans_in_same[r] = ans_in.hdr[63:26] == req_store[r].hdr[63:26];
    if (req_write)
      ans_in_same[req_wr] = ans_in.hdr[63:26] == rqo_msg.hdr[63:26];
    rqo_behind = 1'b0;
    for (int a = 0; a < ANS_DEPTH; a++) begin
      rqo_same[a] = rqo_msg.hdr[63:26] == ans_store[a].hdr[63:26];
      rqo_behind  = rqo_behind || (rqo_same[a] && ans_pending[a] && hdr_data(ans_store[a].hdr));
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQ_OUT_DEPTH; r++)
      if (req_write && req_wr == QW'(r))
        req_ahead[r] <= rqo_behind ? ans_count - (AW+1)'(ans_taken) : '0;
      else if (req_ahead[r] > (AW+1)'(ans_taken))
        req_ahead[r] <= req_ahead[r] - (AW+1)'(ans_taken);
      else
        req_ahead[r] <= '0;
  end

  always_comb begin
    for (int r = 0; r < REQ_OUT_DEPTH; r++)
      req_wait[r] = req_ahead[r] != '0;
  end

  // an answer and a request written together take the answer's compare, which sees the request
  always_ff @(posedge clk) begin
    if (req_write)
      for (int a = 0; a < ANS_DEPTH; a++)
        same_line[a][req_wr] <= rqo_same[a];
    if (ans_valid)
      same_line[ans_wr] <= ans_in_same;
  end

  always_comb begin
    head_same = '0;
    for (int a = 0; a < ANS_DEPTH; a++)
      if (ans_dec_hot[a])
        head_same = head_same | same_line[a];
  end

  always_comb begin
    req_have[0]       = req_c1;
    req_have[1]       = req_c2;
    req_view[0]       = req_store[req_dec];
    req_view[1]       = req_store[req_dec1];
    req_view_tag[0]   = req_tags[req_dec];
    req_view_tag[1]   = req_tags[req_dec1];
    req_view_track[0] = (req_track & req_dec_hot) != '0;
    req_view_track[1] = (req_track & {req_dec_hot[REQ_OUT_DEPTH-2:0], req_dec_hot[REQ_OUT_DEPTH-1]}) != '0;
    req_view_drop[0]  = (req_drop & req_dec_hot) != '0;
    req_view_drop[1]  = (req_drop & {req_dec_hot[REQ_OUT_DEPTH-2:0], req_dec_hot[REQ_OUT_DEPTH-1]}) != '0;
    req_view_wait[0]  = (req_wait & req_dec_hot) != '0;
    req_view_wait[1]  = (req_wait & {req_dec_hot[REQ_OUT_DEPTH-2:0], req_dec_hot[REQ_OUT_DEPTH-1]}) != '0;
    // decision flags by the one-hot head
    req_view_data     = '0;
    for (int i = 0; i < REQ_OUT_DEPTH; i++) begin
      req_view_data[0] = req_view_data[0] || (req_dec_hot[i] && hdr_data(req_store[i].hdr));
      req_view_data[1] = req_view_data[1] || (req_dec_hot[(i + REQ_OUT_DEPTH - 1) % REQ_OUT_DEPTH] && hdr_data(req_store[i].hdr));
    end
    // an answer with data takes only a write-back that came before it
    for (int i = 0; i < REQ_OUT_DEPTH; i++)
      req_match[i] = req_pending[i] && req_track[i] && hdr_data(req_store[i].hdr) && head_same[i] &&
                     !(ans_head_data[0] && req_wait[i]);
    case (req_taken)
      2'd0:    req_left = req_base;
      2'd1:    req_left = req_base - (QW+1)'(1);
      default: req_left = req_base - (QW+1)'(2);
    endcase
  end

  // answer that hit L: take the data of a write-back that has not started
  always_comb begin
    resolve = ans_c1 && (ans_wb & ans_dec_hot) != '0;
    for (int i = 0; i < REQ_OUT_DEPTH; i++)
      resolve_pick[i] = req_match[i] && (req_match & REQ_OUT_DEPTH'((1 << i) - 1)) == '0;

    // The line is chosen in a tree that keeps the lower matching entry of each pair, so its depth
    // grows with log2 of the entries. No node is a plain copy of a register, because synthesis
    // would then name the register after the node.
    for (int i = 0; i < REQ_OUT_DEPTH / 2; i++) begin
      pair_found[i] = req_match[2 * i] || req_match[2 * i + 1];
      pair_line[i]  = req_match[2 * i] ? req_store[2 * i].line : req_store[2 * i + 1].line;
    end
    for (int width = REQ_OUT_DEPTH / 4; width >= 1; width /= 2)
      for (int i = 0; i < width; i++) begin
        pair_line[i]  = pair_found[2 * i] ? pair_line[2 * i] : pair_line[2 * i + 1];
        pair_found[i] = pair_found[2 * i] || pair_found[2 * i + 1];
      end
    resolve_found = pair_found[0];
    resolve_line  = pair_line[0];
    resolve_tag   = '0;
    for (int i = 0; i < REQ_OUT_DEPTH; i++)
      if (resolve_pick[i])
        resolve_tag = resolve_tag | req_tags[i];
  end

  // An emulator reset marks the waiting answers, which lose their data when
  // they are read. An answer with data keeps its own, which equals that of
  // the write-back, since the model cannot write a line after evicting it.
  // The reset also drops the queue places that the waiting answers name,
  // because the egress queues restart and would take them as new entries.
  always_ff @(posedge clk) begin
    if (emu_q)
      for (int a = 0; a < ANS_DEPTH; a++)
        ans_tags[a].queue <= TAG_NONE;
    if (ans_valid) begin
      ans_store[ans_wr] <= ans_in;
      ans_tags[ans_wr]  <= ans_in_tag;
    end
    if (resolve && resolve_found && !emu_q && !ans_head_data[0]) begin
      ans_store[ans_dec].hdr[7:0] <= OP_RSP_I;
      ans_store[ans_dec].hdr[64]  <= 1'b1;
      ans_store[ans_dec].line     <= resolve_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ans_wr      <= '0;
      ans_dec     <= '0;
      ans_dec1    <= AW'(1);
      ans_dec_hot <= ANS_DEPTH'(1);
      ans_count   <= '0;
      ans_c1      <= 1'b0;
      ans_c2      <= 1'b0;
      ans_wb      <= '0;
      ans_strip   <= '0;
      ans_pending <= '0;
    end else begin
      if (emu_q)
        ans_strip <= ans_strip | ans_pending;
      if (ans_valid)
        ans_strip[ans_wr] <= 1'b0;
      ans_wr <= ans_wr + AW'(ans_valid);
      case (ans_taken)
        2'd0: begin
          ans_count <= ans_base;
          ans_c1    <= ans_base >= (AW+1)'(1);
          ans_c2    <= ans_base >= (AW+1)'(2);
        end
        2'd1: begin
          ans_dec     <= ans_dec1;
          ans_dec1    <= ans_dec1 + AW'(1);
          ans_dec_hot <= {ans_dec_hot[ANS_DEPTH-2:0], ans_dec_hot[ANS_DEPTH-1]};
          ans_count   <= ans_base - (AW+1)'(1);
          ans_c1      <= ans_base >= (AW+1)'(2);
          ans_c2      <= ans_base >= (AW+1)'(3);
        end
        default: begin
          ans_dec     <= ans_dec1 + AW'(1);
          ans_dec1    <= ans_dec1 + AW'(2);
          ans_dec_hot <= {ans_dec_hot[ANS_DEPTH-3:0], ans_dec_hot[ANS_DEPTH-1:ANS_DEPTH-2]};
          ans_count   <= ans_base - (AW+1)'(2);
          ans_c1      <= ans_base >= (AW+1)'(3);
          ans_c2      <= ans_base >= (AW+1)'(4);
        end
      endcase
      if (emu_q)
        ans_wb <= '0;
      else if (resolve)
        ans_wb[ans_dec] <= 1'b0;
      if (ans_valid)
        ans_wb[ans_wr] <= ans_in_wb;
      // an answer taken in its own arrival cycle is never pending
      if (ans_valid)
        ans_pending[ans_wr] <= 1'b1;
      if (take_ans[0])
        ans_pending[ans_dec] <= 1'b0;
      if (take_ans[1])
        ans_pending[ans_dec1] <= 1'b0;
    end
  end

  // An answer that took a write-back's data holds the requests until it has
  // been placed, so that the CLEAN_EVICT left behind never goes ahead of it.
  always_ff @(posedge clk) begin
    if (resolve && resolve_found) begin
      head_given_tag   <= resolve_tag;
      head_given_freed <= !ans_head_data[0];
    end
    if (rst_q || emu_q)
      head_given <= 1'b0;
    else if (resolve && resolve_found)
      head_given <= 1'b1;
    else if (take_ans[0])
      head_given <= 1'b0;
  end

  // the one-hot head and the kept compares agree with what they stand for
  always_ff @(posedge clk) begin
    if (!rst_q && ans_c1) begin
      assert (ans_dec_hot == ANS_DEPTH'(1) << ans_dec);
      for (int r = 0; r < REQ_OUT_DEPTH; r++)
        if (req_pending[r])
          assert (same_line[ans_dec][r] == (req_store[r].hdr[63:26] == ans_store[ans_dec].hdr[63:26]));
    end
  end

  always_ff @(posedge clk) begin
    // a tracked request without data is a write-back whose data has left, so only its line is freed
    if (req_write) begin
      req_store[req_wr] <= rqo_msg;
      req_tags[req_wr]  <= rqo_tag;
      req_track[req_wr] <= rqo_track && hdr_data(rqo_msg.hdr);
      req_drop[req_wr]  <= rqo_track && !hdr_data(rqo_msg.hdr);
    end
    // a write-back that an answer with data replaces only frees its line
    for (int i = 0; i < REQ_OUT_DEPTH; i++)
      if (resolve && resolve_pick[i] && !emu_q) begin
        req_store[i].hdr[7:0] <= OP_CLEAN_EVICT;
        req_store[i].hdr[64]  <= 1'b0;
        if (ans_head_data[0])
          req_drop[i] <= 1'b1;
      end
  end

  // an emulator reset drops every request that has not started
  always_ff @(posedge clk) begin
    if (rst_q) begin
      req_wr      <= '0;
      req_dec     <= '0;
      req_dec1    <= QW'(1);
      req_dec_hot <= REQ_OUT_DEPTH'(1);
      req_count   <= '0;
      req_c1      <= 1'b0;
      req_c2      <= 1'b0;
      req_pending <= '0;
    end else begin
      case (req_taken)
        2'd0: ;
        2'd1: begin
          req_dec     <= req_dec1;
          req_dec1    <= req_dec1 + QW'(1);
          req_dec_hot <= {req_dec_hot[REQ_OUT_DEPTH-2:0], req_dec_hot[REQ_OUT_DEPTH-1]};
        end
        default: begin
          req_dec     <= req_dec1 + QW'(1);
          req_dec1    <= req_dec1 + QW'(2);
          req_dec_hot <= {req_dec_hot[REQ_OUT_DEPTH-3:0], req_dec_hot[REQ_OUT_DEPTH-1:REQ_OUT_DEPTH-2]};
        end
      endcase
      if (emu_q) begin
        case (req_taken)
          2'd0:    req_wr <= req_dec;
          2'd1:    req_wr <= req_dec1;
          default: req_wr <= req_dec1 + QW'(1);
        endcase
        req_count   <= '0;
        req_c1      <= 1'b0;
        req_c2      <= 1'b0;
        req_pending <= '0;
      end else begin
        req_wr <= req_wr + QW'(rqo_valid);
        case (req_taken)
          2'd0: begin
            req_count <= req_base;
            req_c1    <= req_base >= (QW+1)'(1);
            req_c2    <= req_base >= (QW+1)'(2);
          end
          2'd1: begin
            req_count <= req_base - (QW+1)'(1);
            req_c1    <= req_base >= (QW+1)'(2);
            req_c2    <= req_base >= (QW+1)'(3);
          end
          default: begin
            req_count <= req_base - (QW+1)'(2);
            req_c1    <= req_base >= (QW+1)'(3);
            req_c2    <= req_base >= (QW+1)'(4);
          end
        endcase
        if (rqo_valid)
          req_pending[req_wr] <= 1'b1;
        if (take_req[0])
          req_pending[req_dec] <= 1'b0;
        if (take_req[1])
          req_pending[req_dec1] <= 1'b0;
      end
    end
  end

  // response staging from the egress response queue
  msg_t       rsp_store [RSP_DEPTH];
  tag_t       rsp_tags  [RSP_DEPTH];
  tag_t [1:0] rsp_view_tag;
  logic [1:0] rsp_wr;
  logic [1:0] rsp_dec;
  logic [3:0] rsp_dec_hot;
  logic [1:0] rsp_view_data;
  logic [2:0] rsp_count;
  logic [2:0] rsp_base;
  logic       rsp_c1;
  logic       rsp_c2;
  logic [1:0] rsp_have;
  msg_t [1:0] rsp_view;
  logic [1:0] rsp_take_q;
  logic [2:0] rsp_arriving;
  logic [2:0] rsp_offered;
  logic [2:0] rsp_room;
  logic [1:0] rsp_taken;

  assign rsp_arriving = 3'(rsp_take_q[0]) + 3'(rsp_take_q[1]);
  assign rsp_base     = rsp_count + rsp_arriving;
  assign rsp_taken    = 2'(take_rsp[0]) + 2'(take_rsp[1]);

  // the room for new takes ignores this cycle's departures, so the take flops start from registers
  always_comb begin
    rsp_have[0] = rsp_c1 && !emu_q;
    rsp_have[1] = rsp_c2 && !emu_q;
    rsp_view[0] = rsp_store[rsp_dec];
    rsp_view[1] = rsp_store[rsp_dec + 2'd1];
    rsp_view_tag[0] = rsp_tags[rsp_dec];
    rsp_view_tag[1] = rsp_tags[rsp_dec + 2'd1];
    // decision flags by the one-hot head
    rsp_view_data = '0;
    for (int e = 0; e < RSP_DEPTH; e++) begin
      rsp_view_data[0] = rsp_view_data[0] || (rsp_dec_hot[e] && hdr_data(rsp_store[e].hdr));
      rsp_view_data[1] = rsp_view_data[1] || (rsp_dec_hot[(e + RSP_DEPTH - 1) % RSP_DEPTH] && hdr_data(rsp_store[e].hdr));
    end
    rsp_room    = 3'(RSP_DEPTH) - rsp_base;
    rsp_offered = 3'(ersp_rd_avail) - rsp_arriving;
    if (rsp_offered[2])
      rsp_offered = '0;
  end

  always_ff @(posedge clk) begin
    if (rsp_take_q[0]) begin
      rsp_store[rsp_wr] <= ersp_rd_data[0];
      rsp_tags[rsp_wr]  <= '{queue: TAG_ERSP, pos: ersp_rd_pos[0]};
    end
    if (rsp_take_q[1]) begin
      rsp_store[rsp_wr + 2'd1] <= ersp_rd_data[1];
      rsp_tags[rsp_wr + 2'd1]  <= '{queue: TAG_ERSP, pos: ersp_rd_pos[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q || emu_q) begin
      rsp_wr      <= '0;
      rsp_dec     <= '0;
      rsp_dec_hot <= RSP_DEPTH'(1);
      rsp_count   <= '0;
      rsp_c1      <= 1'b0;
      rsp_c2      <= 1'b0;
      rsp_take_q  <= '0;
    end else begin
      rsp_wr  <= rsp_wr + 2'(rsp_arriving);
      rsp_dec <= rsp_dec + rsp_taken;
      case (rsp_taken)
        2'd0: begin
          rsp_count <= rsp_base;
          rsp_c1    <= rsp_base >= 3'd1;
          rsp_c2    <= rsp_base >= 3'd2;
        end
        2'd1: begin
          rsp_dec_hot <= {rsp_dec_hot[RSP_DEPTH-2:0], rsp_dec_hot[RSP_DEPTH-1]};
          rsp_count   <= rsp_base - 3'd1;
          rsp_c1      <= rsp_base >= 3'd2;
          rsp_c2      <= rsp_base >= 3'd3;
        end
        default: begin
          rsp_dec_hot <= {rsp_dec_hot[RSP_DEPTH-3:0], rsp_dec_hot[RSP_DEPTH-1:RSP_DEPTH-2]};
          rsp_count   <= rsp_base - 3'd2;
          rsp_c1      <= rsp_base >= 3'd3;
          rsp_c2      <= rsp_base >= 3'd4;
        end
      endcase
      if (rsp_offered >= 3'd2 && rsp_room >= 3'd2)
        rsp_take_q <= 2'b11;
      else if (rsp_offered != '0 && rsp_room != '0)
        rsp_take_q <= 2'b01;
      else
        rsp_take_q <= 2'b00;
    end
  end

  assign ersp_rd_take = rsp_take_q;

  // link credits, with the next values prepared before the decision is known
  logic [7:0]      crd_port;
  logic [7:0]      crd_q;
  logic [3:0][7:0] crd;
  logic [3:0]      crd_ge1;
  logic [3:0]      crd_ge2;
  logic [3:0][7:0] crd_base;
  logic [3:0][1:0] crd_use;
  logic [1:0]      use_req;
  logic [1:0]      use_snp;
  logic [1:0]      use_rsp;
  logic [1:0]      use_line;

  // The link partner may return credits from the first cycle after link_rst_n rises, while the
  // synchronized reset is still high. The counts therefore clear on the synchronizer output itself,
  // and the credits reach them two registers later, after that output has fallen.
  always_ff @(posedge clk) begin
    crd_port <= ltx_crd;
    crd_q    <= crd_port;
  end

  assign crd_use = {use_line, use_rsp, use_snp, use_req};

  always_comb begin
    for (int k = 0; k < 4; k++)
      crd_base[k] = crd[k] + 8'(crd_q[2 * k +: 2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crd     <= '0;
      crd_ge1 <= '0;
      crd_ge2 <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        case (crd_use[k])
          2'd0: begin
            crd[k]     <= crd_base[k];
            crd_ge1[k] <= crd_base[k] >= 8'd1;
            crd_ge2[k] <= crd_base[k] >= 8'd2;
          end
          2'd1: begin
            crd[k]     <= crd_base[k] - 8'd1;
            crd_ge1[k] <= crd_base[k] >= 8'd2;
            crd_ge2[k] <= crd_base[k] >= 8'd3;
          end
          default: begin
            crd[k]     <= crd_base[k] - 8'd2;
            crd_ge1[k] <= crd_base[k] >= 8'd3;
            crd_ge2[k] <= crd_base[k] >= 8'd4;
          end
        endcase
      end
    end
  end

  // what a beat completes once ltx takes it: the messages whose last slot it
  // carries, write-back data that an answer in it has taken, and a line to free
  typedef struct packed {
    tag_t [1:0] sent;
    logic       given;
    logic       given_freed;
    tag_t       given_tag;
    logic       free;
    logic [5:0] free_line;
  } note_t;

  // beat pipeline: p1 issues line reads, p3 meets the read data
  logic              p1_valid;
  logic              p1_first;
  logic [1:0][2:0]   p1_type;
  hdr_t [1:0]        p1_hdr;
  note_t             p1_note;
  note_t             p2_note;
  note_t             p3_note;
  logic              p2_valid;
  logic              p2_first;
  logic [1:0][2:0]   p2_type;
  hdr_t [1:0]        p2_hdr;
  logic              p2_reads;
  logic              p3_valid;
  logic              p3_reads;
  logic              p3_first;
  logic [1:0][2:0]   p3_type;
  hdr_t [1:0]        p3_hdr;

  // output skid
  logic [255:0]      skid_data  [SKID_DEPTH];
  note_t             skid_note  [SKID_DEPTH];
  note_t             port_note;
  logic              sent_any;
  note_t             sent_note;
  logic [5:0]        skid_slot  [SKID_DEPTH];
  logic              skid_first [SKID_DEPTH];
  logic [2:0]        skid_wr;
  logic [2:0]        skid_rd;
  logic [2:0]        skid_count;
  logic              skid_empty;
  logic [SKID_DEPTH-1:0] skid_slot_one;
  logic [3:0]        places_used;

  assign skid_count  = skid_wr - skid_rd;
  assign places_used = 4'(skid_count) + 4'(ltx_valid) + 4'(p1_valid) + 4'(p2_valid) + 4'(p3_valid);

  // flit and line state
  logic [2:0] beat;
  logic [2:0] left;
  logic [1:0] quarter;
  logic [5:0] line;
  logic       line_track;
  logic [37:0] line_addr;
  tag_t       line_tag;
  logic       line_given;
  logic       line_given_freed;
  tag_t       line_given_tag;

  // beat decision
  logic        data0;
  logic        data1;
  logic        hdr0_ok_ans;
  logic        hdr0_ok_rsp;
  logic        hdr0_ok_req;
  logic        hdr1_ok_ans;
  logic        hdr1_ok_rsp;
  logic        hdr1_ok_req;
  msg_t        msg0;
  msg_t        msg1;
  logic        msg0_data;
  logic        msg1_data;
  logic        track0;
  logic        track1;
  logic        drop0;
  logic        drop1;
  logic [2:0]  left0;
  logic [1:0]  quarter0;
  logic [5:0]  line0;
  logic        line_track0;
  logic [37:0] line_addr0;
  tag_t        line_tag0;
  logic        line_given0;
  tag_t        line_given_tag0;
  logic        line_given_freed0;
  tag_t        tag0;
  tag_t        sent0;
  logic        given0;
  logic [2:0]  left1;
  logic [1:0]  quarter1;
  logic [5:0]  line1;
  logic        line_track1;
  logic [37:0] line_addr1;
  tag_t        line_tag1;
  logic        line_given1;
  tag_t        line_given_tag1;
  logic        line_given_freed1;
  tag_t        tag1;
  tag_t        sent1;
  logic        given1;
  tag_t        given_at;
  logic        given_at_freed;
  logic        done0;
  logic        done1;
  logic [37:0] done_addr;
  logic        free0;
  logic        free1;
  logic [1:0][2:0] slot_type;
  logic [1:0]  read_en;
  logic [1:0][5:0] read_line;
  logic [1:0][1:0] read_quarter;
  logic        req_block;
  msg_t        ans_cand1;
  tag_t        ans_cand1_tag;
  tag_t        rsp_cand1_tag;
  tag_t        req_cand1_tag;
  logic        ans_cand1_ok;
  logic        ans_cand1_data;
  msg_t        rsp_cand1;
  logic        rsp_cand1_ok;
  logic        rsp_cand1_data;
  msg_t        req_cand1;
  logic        req_cand1_ok;
  logic        req_cand1_data;
  logic        req_cand1_track;
  logic        req_cand1_drop;
  logic        snp_need1;
  logic        rsp_need1;
  logic        req_need1;
  logic        line_need1;

  assign req_block = resolve || head_given;

  always_comb begin
    // slot 0
    data0       = left != '0;
    hdr0_ok_ans = ans_have[0] && !ans_view_wb[0] && crd_ge1[1] && (!ans_view_data[0] || crd_ge1[3]);
    hdr0_ok_rsp = rsp_have[0] && crd_ge1[2] && (!rsp_view_data[0] || crd_ge1[3]);
    hdr0_ok_req = req_have[0] && !req_block && !req_view_wait[0] && crd_ge1[0] && (!req_view_data[0] || crd_ge1[3]);
    pick0 = SRC_NONE;
    if (!data0) begin
      if (hdr0_ok_ans)
        pick0 = SRC_ANS;
      else if (hdr0_ok_rsp)
        pick0 = SRC_RSP;
      else if (hdr0_ok_req)
        pick0 = SRC_REQ;
    end
    case (pick0)
      SRC_ANS: begin
        msg0      = ans_view[0];
        msg0_data = ans_view_data[0];
        tag0      = ans_view_tag[0];
      end
      SRC_RSP: begin
        msg0      = rsp_view[0];
        msg0_data = rsp_view_data[0];
        tag0      = rsp_view_tag[0];
      end
      default: begin
        msg0      = req_view[0];
        msg0_data = req_view_data[0];
        tag0      = req_view_tag[0];
      end
    endcase
    if (emu_q)
      tag0 = '0;
    track0 = pick0 == SRC_REQ && req_view_track[0];
    drop0  = pick0 == SRC_REQ && req_view_drop[0];

    left0           = left;
    quarter0        = quarter;
    line0           = line;
    line_track0     = line_track;
    line_addr0      = line_addr;
    line_tag0       = line_tag;
    line_given0     = line_given;
    line_given_tag0 = line_given_tag;
    line_given_freed0 = line_given_freed;
    done0           = 1'b0;
    free0           = 1'b0;
    sent0           = '0;
    given0          = 1'b0;
    if (data0) begin
      left0    = left - 3'd1;
      quarter0 = quarter + 2'd1;
      done0    = left == 3'd1 && line_track;
      free0    = left == 3'd1;
      if (left == 3'd1) begin
        sent0  = line_tag;
        given0 = line_given;
      end
    end else if (pick0 != SRC_NONE && msg0_data) begin
      left0           = 3'd4;
      quarter0        = 2'd0;
      line0           = msg0.line;
      line_track0     = track0;
      line_addr0      = msg0.hdr[63:26];
      line_tag0       = tag0;
      line_given0     = pick0 == SRC_ANS && head_given && !emu_q;
      line_given_tag0 = head_given_tag;
      line_given_freed0 = head_given_freed;
    end else begin
      done0 = track0;
      free0 = drop0;
      if (pick0 != SRC_NONE)
        sent0 = tag0;
    end

    // slot 1
    data1 = left0 != '0;
    if (pick0 == SRC_ANS) begin
      ans_cand1      = ans_view[1];
      ans_cand1_tag  = ans_view_tag[1];
      ans_cand1_ok   = ans_have[1] && !ans_view_wb[1];
      ans_cand1_data = ans_view_data[1];
    end else begin
      ans_cand1      = ans_view[0];
      ans_cand1_tag  = ans_view_tag[0];
      ans_cand1_ok   = ans_have[0] && !ans_view_wb[0];
      ans_cand1_data = ans_view_data[0];
    end
    if (pick0 == SRC_RSP) begin
      rsp_cand1      = rsp_view[1];
      rsp_cand1_tag  = rsp_view_tag[1];
      rsp_cand1_ok   = rsp_have[1];
      rsp_cand1_data = rsp_view_data[1];
    end else begin
      rsp_cand1      = rsp_view[0];
      rsp_cand1_tag  = rsp_view_tag[0];
      rsp_cand1_ok   = rsp_have[0];
      rsp_cand1_data = rsp_view_data[0];
    end
    if (pick0 == SRC_REQ) begin
      req_cand1       = req_view[1];
      req_cand1_tag   = req_view_tag[1];
      req_cand1_ok    = req_have[1] && !req_view_wait[1] && !head_given;
      req_cand1_track = req_view_track[1];
      req_cand1_drop  = req_view_drop[1];
      req_cand1_data  = req_view_data[1];
    end else begin
      req_cand1       = req_view[0];
      req_cand1_tag   = req_view_tag[0];
      req_cand1_ok    = req_have[0] && !req_block && !req_view_wait[0];
      req_cand1_track = req_view_track[0];
      req_cand1_drop  = req_view_drop[0];
      req_cand1_data  = req_view_data[0];
    end
    snp_need1  = pick0 == SRC_ANS ? crd_ge2[1] : crd_ge1[1];
    rsp_need1  = pick0 == SRC_RSP ? crd_ge2[2] : crd_ge1[2];
    req_need1  = pick0 == SRC_REQ ? crd_ge2[0] : crd_ge1[0];
    line_need1 = pick0 != SRC_NONE && msg0_data ? crd_ge2[3] : crd_ge1[3];
    hdr1_ok_ans = ans_cand1_ok && snp_need1 && (!ans_cand1_data || line_need1);
    hdr1_ok_rsp = rsp_cand1_ok && rsp_need1 && (!rsp_cand1_data || line_need1);
    hdr1_ok_req = req_cand1_ok && req_need1 && (!req_cand1_data || line_need1) &&
                  !(done0 && req_cand1_track) && !(free0 && req_cand1_drop);
    pick1 = SRC_NONE;
    if (!data1) begin
      if (hdr1_ok_ans)
        pick1 = SRC_ANS;
      else if (hdr1_ok_rsp)
        pick1 = SRC_RSP;
      else if (hdr1_ok_req)
        pick1 = SRC_REQ;
    end
    case (pick1)
      SRC_ANS: begin
        msg1      = ans_cand1;
        msg1_data = ans_cand1_data;
        tag1      = ans_cand1_tag;
      end
      SRC_RSP: begin
        msg1      = rsp_cand1;
        msg1_data = rsp_cand1_data;
        tag1      = rsp_cand1_tag;
      end
      default: begin
        msg1      = req_cand1;
        msg1_data = req_cand1_data;
        tag1      = req_cand1_tag;
      end
    endcase
    if (emu_q)
      tag1 = '0;
    track1 = pick1 == SRC_REQ && req_cand1_track;
    drop1  = pick1 == SRC_REQ && req_cand1_drop;

    left1           = left0;
    quarter1        = quarter0;
    line1           = line0;
    line_track1     = line_track0;
    line_addr1      = line_addr0;
    line_tag1       = line_tag0;
    line_given1     = line_given0;
    line_given_tag1 = line_given_tag0;
    line_given_freed1 = line_given_freed0;
    done1           = 1'b0;
    free1           = 1'b0;
    sent1           = '0;
    given1          = 1'b0;
    if (data1) begin
      left1    = left0 - 3'd1;
      quarter1 = quarter0 + 2'd1;
      done1    = left0 == 3'd1 && line_track0;
      free1    = left0 == 3'd1;
      if (left0 == 3'd1) begin
        sent1  = line_tag0;
        given1 = line_given0;
      end
    end else if (pick1 != SRC_NONE && msg1_data) begin
      left1           = 3'd4;
      quarter1        = 2'd0;
      line1           = msg1.line;
      line_track1     = track1;
      line_addr1      = msg1.hdr[63:26];
      line_tag1       = tag1;
      line_given1     = pick1 == SRC_ANS && pick0 != SRC_ANS && head_given && !emu_q;
      line_given_tag1 = head_given_tag;
      line_given_freed1 = head_given_freed;
    end else begin
      done1 = track1;
      free1 = drop1;
      if (pick1 != SRC_NONE)
        sent1 = tag1;
    end
    given_at       = given0 ? line_given_tag : line_given_tag0;
    given_at_freed = given0 ? line_given_freed : line_given_freed0;

    done_addr = done0 ? (data0 ? line_addr : msg0.hdr[63:26]) : (data1 ? line_addr0 : msg1.hdr[63:26]);

    decide = places_used < 4'(PLACES) && (beat != '0 || data0 || pick0 != SRC_NONE);

    // slot types and line reads
    for (int s = 0; s < 2; s++) begin
      slot_type[s] = SLOT_EMPTY;
      read_en[s]   = 1'b0;
    end
    read_line[0]    = line;
    read_quarter[0] = quarter;
    read_line[1]    = line0;
    read_quarter[1] = quarter0;
    if (data0) begin
      slot_type[0] = SLOT_DATA;
      read_en[0]   = 1'b1;
    end else if (pick0 == SRC_ANS)
      slot_type[0] = SLOT_SNP;
    else if (pick0 == SRC_RSP)
      slot_type[0] = SLOT_RSP;
    else if (pick0 == SRC_REQ)
      slot_type[0] = SLOT_REQ;
    if (data1) begin
      slot_type[1] = SLOT_DATA;
      read_en[1]   = 1'b1;
    end else if (pick1 == SRC_ANS)
      slot_type[1] = SLOT_SNP;
    else if (pick1 == SRC_RSP)
      slot_type[1] = SLOT_RSP;
    else if (pick1 == SRC_REQ)
      slot_type[1] = SLOT_REQ;

    take_ans = '0;
    take_rsp = '0;
    take_req = '0;
    use_req  = '0;
    use_snp  = '0;
    use_rsp  = '0;
    use_line = '0;
    if (decide) begin
      take_ans = {pick0 == SRC_ANS && pick1 == SRC_ANS, pick0 == SRC_ANS || pick1 == SRC_ANS};
      take_rsp = {pick0 == SRC_RSP && pick1 == SRC_RSP, pick0 == SRC_RSP || pick1 == SRC_RSP};
      take_req = {pick0 == SRC_REQ && pick1 == SRC_REQ, pick0 == SRC_REQ || pick1 == SRC_REQ};
      use_snp  = 2'(pick0 == SRC_ANS) + 2'(pick1 == SRC_ANS);
      use_rsp  = 2'(pick0 == SRC_RSP) + 2'(pick1 == SRC_RSP);
      use_req  = 2'(pick0 == SRC_REQ) + 2'(pick1 == SRC_REQ);
      use_line = 2'(pick0 != SRC_NONE && msg0_data) + 2'(pick1 != SRC_NONE && msg1_data);
    end
  end

  // the flags that steer the decision agree with the words they stand for
  always_ff @(posedge clk) begin
    if (!rst_q && req_c1)
      assert (req_dec_hot == REQ_OUT_DEPTH'(1) << req_dec);
    if (!rst_q && rsp_c1)
      assert (rsp_dec_hot == RSP_DEPTH'(1) << rsp_dec);
    if (!rst_q && pick0 != SRC_NONE)
      assert (msg0_data == hdr_data(msg0.hdr) && track0 == (pick0 == SRC_REQ && req_track[req_dec]));
    if (!rst_q && pick1 != SRC_NONE)
      assert (msg1_data == hdr_data(msg1.hdr));
  end

  // decision state
  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat       <= '0;
      left       <= '0;
      quarter    <= '0;
      line       <= '0;
      line_track <= 1'b0;
      line_addr  <= '0;
      line_tag   <= '0;
      line_given <= 1'b0;
    end else if (decide) begin
      beat       <= beat + 3'd1;
      left       <= left1;
      quarter    <= quarter1;
      line       <= line1;
      line_track <= line_track1;
      line_addr  <= line_addr1;
      line_tag   <= line_tag1;
      line_given <= line_given1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      line_given_tag   <= line_given_tag1;
      line_given_freed <= line_given_freed1;
    end
  end

  // p1: line reads go out from these flops
  always_ff @(posedge clk) begin
    if (decide) begin
      p1_first       <= beat == '0;
      p1_type        <= slot_type;
      p1_hdr[0]      <= pick0 == SRC_NONE ? '0 : msg0.hdr;
      p1_hdr[1]      <= pick1 == SRC_NONE ? '0 : msg1.hdr;
      p1_note.sent      <= {sent1, sent0};
      p1_note.given     <= given0 || given1;
      p1_note.given_tag <= given_at;
      p1_note.given_freed <= given_at_freed;
      p1_note.free      <= free0 || free1;
      p1_note.free_line <= free0 ? (data0 ? line : msg0.line) : (data1 ? line0 : msg1.line);
      elb_rd_idx     <= read_line;
      elb_rd_quarter <= read_quarter;
    end
    if (rst_q) begin
      p1_valid  <= 1'b0;
      elb_rd_en <= '0;
    end else begin
      p1_valid  <= decide;
      elb_rd_en <= decide ? read_en : 2'b00;
    end
  end

  // p2, p3
  always_ff @(posedge clk) begin
    p2_first     <= p1_first;
    p2_type      <= p1_type;
    p2_hdr       <= p1_hdr;
    p2_note      <= p1_note;
    p3_first     <= p2_first;
    p3_type      <= p2_type;
    p3_hdr       <= p2_hdr;
    p3_note      <= p2_note;
    if (rst_q) begin
      p2_valid <= 1'b0;
      p2_reads <= 1'b0;
      p3_valid <= 1'b0;
      p3_reads <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_reads <= elb_rd_en != '0;
      p3_valid <= p2_valid;
      p3_reads <= p2_reads;
    end
  end

  // beat assembly
  logic [255:0] beat_data;
  logic [5:0]   beat_slot;
  logic         port_take;
  logic         skid_push;
  logic         skid_pop;

  always_comb begin
    for (int s = 0; s < 2; s++)
      beat_data[128 * s +: 128] = p3_type[s] == SLOT_DATA ? elb_rd_slot_data[s] : p3_hdr[s];
    beat_slot = {p3_type[1], p3_type[0]};
    port_take = !ltx_valid || ltx_ready;
    skid_pop  = port_take && !skid_empty;
    skid_push = p3_valid && (!skid_empty || !port_take);
  end

  // ltx_ready arrives late in the cycle, so the skid's write slot and empty flag come from flops
  always_ff @(posedge clk) begin
    for (int e = 0; e < SKID_DEPTH; e++)
      if (skid_push && skid_slot_one[e]) begin
        skid_data[e]  <= beat_data;
        skid_slot[e]  <= beat_slot;
        skid_first[e] <= p3_first;
        skid_note[e]  <= p3_note;
      end
    if (rst_q) begin
      skid_wr       <= '0;
      skid_rd       <= '0;
      skid_empty    <= 1'b1;
      skid_slot_one <= SKID_DEPTH'(1);
    end else begin
      skid_wr    <= skid_wr + 3'(skid_push);
      skid_rd    <= skid_rd + 3'(skid_pop);
      skid_empty <= skid_count + 3'(skid_push) - 3'(skid_pop) == '0;
      if (skid_push)
        skid_slot_one <= {skid_slot_one[SKID_DEPTH-2:0], skid_slot_one[SKID_DEPTH-1]};
    end
  end

  // ltx port
  always_ff @(posedge clk) begin
    if (port_take) begin
      if (!skid_empty) begin
        ltx_data  <= skid_data[skid_rd[1:0]];
        ltx_slot  <= skid_slot[skid_rd[1:0]];
        ltx_first <= skid_first[skid_rd[1:0]];
        port_note <= skid_note[skid_rd[1:0]];
      end else begin
        ltx_data  <= beat_data;
        ltx_slot  <= beat_slot;
        ltx_first <= p3_valid && p3_first;
        port_note <= p3_note;
      end
    end
  end

  // What ltx has taken is reported from here. These flops have no reset, so
  // that a beat taken at the edge before a link reset is still reported, and
  // its queue entries are released instead of taken again.
  always_ff @(posedge clk) begin
    sent_any  <= ltx_valid && ltx_ready;
    sent_note <= port_note;
  end

  // Queue entries are marked done in the cycle in which ltx takes their last slot, and the
  // queues release them from their own flags a cycle later. The rest follows from the
  // registered copy.
  assign sent_valid       = ltx_valid && ltx_ready;
  assign sent_tag         = port_note.sent;
  assign sent_late_valid  = sent_any;
  assign sent_late_tag    = sent_note.sent;
  assign given_valid      = sent_any && sent_note.given;
  assign given_tag        = sent_note.given_tag;
  assign given_freed      = sent_note.given_freed;
  assign elb_rd_free      = sent_any && sent_note.free;
  assign elb_rd_free_line = sent_note.free_line;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      ltx_valid <= 1'b0;
    else if (rst_q)
      ltx_valid <= 1'b0;
    else if (port_take)
      ltx_valid <= !skid_empty || p3_valid;
  end

  function automatic logic noted(note_t n);
    return n.sent[0].queue != TAG_NONE || n.sent[1].queue != TAG_NONE || n.given || n.free;
  endfunction

  logic skid_noted;

  always_comb begin
    skid_noted = 1'b0;
    for (int e = 0; e < SKID_DEPTH; e++)
      if (2'(e - int'(skid_rd[1:0])) < 2'(skid_count) || skid_count == 3'd4)
        skid_noted = skid_noted || noted(skid_note[e]);
  end

  // credits back to the filter, line frees, completions
  logic [QW:0] rqo_owed;
  logic [1:0]  req_taken_q;
  logic [QW:0] req_dropped_q;

  always_ff @(posedge clk) begin
    wb_done_addr     <= done_addr;
    if (rst_q) begin
      req_taken_q   <= '0;
      req_dropped_q <= '0;
      rqo_owed      <= '0;
      ans_credit    <= '0;
      rqo_credit    <= 1'b0;
      wb_done_valid <= 1'b0;
      ltx_flit      <= 1'b0;
      link_busy     <= 1'b0;
    end else begin
      req_taken_q   <= req_taken;
      req_dropped_q <= emu_q ? req_left : '0;
      rqo_owed      <= rqo_owed + (QW+1)'(req_taken_q) + req_dropped_q - (QW+1)'(rqo_owed != '0);
      ans_credit    <= ans_taken;
      rqo_credit    <= rqo_owed != '0;
      wb_done_valid <= decide && (done0 || done1) && !emu_q;
      ltx_flit      <= ltx_valid && ltx_ready && ltx_first;
      // a beat that releases a queue entry or frees a line is waited for until ltx has taken it
      link_busy     <= left1 != '0 || left != '0 || elb_rd_en != '0 || p2_reads || p3_reads ||
                       (p1_valid && noted(p1_note)) || (p2_valid && noted(p2_note)) ||
                       (p3_valid && noted(p3_note)) || skid_noted || (ltx_valid && noted(port_note)) ||
                       (sent_any && noted(sent_note));
    end
  end

endmodule
