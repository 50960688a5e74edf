module csa_emu_tx (
  input  logic                  clk,
  input  logic                  rst,

  // etx port
  output logic                  etx_valid,
  input  logic                  etx_ready,
  output logic [255:0]          etx_data,
  output logic [5:0]            etx_slot,
  input  logic [7:0]            etx_crd,

  // ingress request, snoop and response queues, read side
  input  logic [1:0]            ireq_rd_avail,
  input  csa_pkg::msg_t [1:0]   ireq_rd_data,
  output logic [1:0]            ireq_rd_take,
  input  logic [1:0]            isnp_rd_avail,
  input  csa_pkg::msg_t [1:0]   isnp_rd_data,
  output logic [1:0]            isnp_rd_take,
  input  logic [1:0]            irsp_rd_avail,
  input  csa_pkg::msg_t [1:0]   irsp_rd_data,
  output logic [1:0]            irsp_rd_take,

  // ingress line buffer, read side
  output logic [1:0]            ilb_rd_en,
  output logic [1:0][5:0]       ilb_rd_idx,
  output logic [1:0][1:0]       ilb_rd_quarter,
  input  logic [1:0][127:0]     ilb_rd_slot_data,
  output logic                  ilb_rd_free,
  output logic [5:0]            ilb_rd_free_line,

  // a line is still being read
  output logic                  busy
);

  import csa_pkg::*;

  // Beats in flight from the scheduler to the port take four cycles with
  // the line buffer's two-cycle read, so five places keep one beat a cycle
  // with a registered count.
  localparam int BEATS = 5;

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   slot;
    logic         free;
    logic [5:0]   free_line;
  } beat_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // queues by channel, numbered as slot types
  logic [3:1][1:0]   avail;
  msg_t [3:1][1:0]   head;
  logic [3:1][1:0]   take;

  assign avail[1]     = ireq_rd_avail;
  assign avail[2]     = isnp_rd_avail;
  assign avail[3]     = irsp_rd_avail;
  assign head[1]      = ireq_rd_data;
  assign head[2]      = isnp_rd_data;
  assign head[3]      = irsp_rd_data;
  assign ireq_rd_take = take[1];
  assign isnp_rd_take = take[2];
  assign irsp_rd_take = take[3];

  // etx credits; the late spend only selects among counts prepared from registers
  logic [7:0]      credit_port;
  logic [7:0]      credit_in;
  logic [3:1][9:0] hdr_credit;
  logic [9:0]      line_credit;
  logic [3:1]      hdr_ge1;
  logic [3:1]      hdr_ge2;
  logic            line_ge1;
  logic [3:1]      hdr_used_one;
  logic [3:1]      hdr_used_two;
  logic            line_used;
  logic [3:1][9:0] hdr_keep;
  logic [3:1][9:0] hdr_less_one;
  logic [3:1][9:0] hdr_less_two;
  logic [9:0]      line_keep;
  logic [9:0]      line_less_one;

  // The emulator may return credits from the first cycle after emu_rst_n
  // rises, while the synchronized reset is still high. The counts are
  // therefore cleared by the synchronizer output itself, and the credits
  // reach them two registers later, after that output has fallen.
  always_ff @(posedge clk) begin
    credit_port <= etx_crd;
    credit_in   <= credit_port;
  end

  always_comb begin
    for (int ch = 1; ch <= 3; ch++) begin
      hdr_keep[ch]     = hdr_credit[ch] + 10'(credit_in[2*(ch-1) +: 2]);
      hdr_less_one[ch] = hdr_keep[ch] - 10'd1;
      hdr_less_two[ch] = hdr_keep[ch] - 10'd2;
    end
    line_keep     = line_credit + 10'(credit_in[7:6]);
    line_less_one = line_keep - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_credit  <= '0;
      hdr_ge1     <= '0;
      hdr_ge2     <= '0;
      line_credit <= '0;
      line_ge1    <= 1'b0;
    end else begin
      for (int ch = 1; ch <= 3; ch++) begin
        if (hdr_used_two[ch]) begin
          hdr_credit[ch] <= hdr_less_two[ch];
          hdr_ge1[ch]    <= hdr_less_two[ch] != 10'd0;
          hdr_ge2[ch]    <= hdr_less_two[ch] > 10'd1;
        end else if (hdr_used_one[ch]) begin
          hdr_credit[ch] <= hdr_less_one[ch];
          hdr_ge1[ch]    <= hdr_less_one[ch] != 10'd0;
          hdr_ge2[ch]    <= hdr_less_one[ch] > 10'd1;
        end else begin
          hdr_credit[ch] <= hdr_keep[ch];
          hdr_ge1[ch]    <= hdr_keep[ch] != 10'd0;
          hdr_ge2[ch]    <= hdr_keep[ch] > 10'd1;
        end
      end
      if (line_used) begin
        line_credit <= line_less_one;
        line_ge1    <= line_less_one != 10'd0;
      end else begin
        line_credit <= line_keep;
        line_ge1    <= line_keep != 10'd0;
      end
    end
  end

  // scheduler
  function automatic logic [1:0] next_channel(logic [1:0] channel);
    return channel == 2'd3 ? 2'd1 : channel + 2'd1;
  endfunction

  function automatic logic [1:0] pick(logic [3:1] ready, logic [1:0] start);
    logic [1:0] channel;
    channel = start;
    for (int i = 0; i < 3; i++) begin
      if (ready[channel])
        return channel;
      channel = next_channel(channel);
    end
    return 2'd0;
  endfunction

  logic [2:0]      rem;
  logic [5:0]      cur_line;
  logic [1:0]      rr;
  logic [2:0]      inflight;
  logic            can_send;
  logic [3:1]      first_ok;
  logic [3:1]      second_ok;
  logic [1:0]      first_pick;
  logic [1:0]      after_data_pick;
  logic [1:0]      after_header_pick;
  logic [2:0]      rem_mid;
  logic [2:0]      rem_next;
  logic [5:0]      line_mid;
  logic [5:0]      line_next;
  logic [1:0]      rr_next;
  logic            sched;
  logic [1:0][2:0] kind;
  hdr_t [1:0]      slot_hdr;
  logic [1:0]      slot_read;
  logic [1:0][5:0] slot_line;
  logic [1:0][1:0] slot_quarter;
  logic            free_now;

  // The second pick is prepared for every possible first pick in parallel,
  // which keeps the scheduler within one cycle.
  logic [3:1][1:0] pick_after;
  logic [3:1][3:1] ready_after;

  always_comb begin
    for (int ch = 1; ch <= 3; ch++) begin
      first_ok[ch]  = avail[ch] != 2'b00 && hdr_ge1[ch] && (!hdr_data(head[ch][0].hdr) || line_ge1);
      second_ok[ch] = avail[ch][1] && hdr_ge2[ch] && (!hdr_data(head[ch][1].hdr) || line_ge1);
    end
    first_pick      = pick(first_ok, rr);
    after_data_pick = first_pick;
    for (int first = 1; first <= 3; first++) begin
      for (int ch = 1; ch <= 3; ch++)
        ready_after[first][ch] = ch == first ? second_ok[ch] : first_ok[ch];
      pick_after[first] = pick(ready_after[first], next_channel(2'(first)));
    end
    after_header_pick = first_pick == 2'd0 ? 2'd0 : pick_after[first_pick];
  end

  always_comb begin
    can_send     = inflight != 3'(BEATS);
    take         = '0;
    hdr_used_one = '0;
    hdr_used_two = '0;
    line_used    = 1'b0;
    kind         = '0;
    slot_hdr     = '0;
    slot_read    = '0;
    slot_line    = '0;
    slot_quarter = '0;
    free_now     = 1'b0;
    rr_next      = rr;
    rem_mid      = rem;
    line_mid     = cur_line;
    rem_next     = rem;
    line_next    = cur_line;

    // slot 0
    if (rem != 3'd0) begin
      kind[0]         = SLOT_DATA;
      slot_read[0]    = 1'b1;
      slot_line[0]    = cur_line;
      slot_quarter[0] = 2'(3'd4 - rem);
      rem_mid         = rem - 3'd1;
      free_now        = rem == 3'd1;
    end else if (first_pick != 2'd0) begin
      kind[0]                  = {1'b0, first_pick};
      slot_hdr[0]              = head[first_pick][0].hdr;
      take[first_pick][0]      = 1'b1;
      hdr_used_one[first_pick] = 1'b1;
      rr_next                  = next_channel(first_pick);
      if (hdr_data(head[first_pick][0].hdr)) begin
        line_used = 1'b1;
        rem_mid   = 3'd4;
        line_mid  = head[first_pick][0].line;
      end
    end

    // slot 1
    if (rem_mid != 3'd0) begin
      kind[1]         = SLOT_DATA;
      slot_read[1]    = 1'b1;
      slot_line[1]    = line_mid;
      slot_quarter[1] = 2'(3'd4 - rem_mid);
      rem_next        = rem_mid - 3'd1;
      line_next       = line_mid;
      free_now        = rem_mid == 3'd1;
    end else if (rem == 3'd1 && after_data_pick != 2'd0) begin
      kind[1]                       = {1'b0, after_data_pick};
      slot_hdr[1]                   = head[after_data_pick][0].hdr;
      take[after_data_pick][0]      = 1'b1;
      hdr_used_one[after_data_pick] = 1'b1;
      rr_next                       = next_channel(after_data_pick);
      rem_next                      = 3'd0;
      if (hdr_data(head[after_data_pick][0].hdr)) begin
        line_used = 1'b1;
        rem_next  = 3'd4;
        line_next = head[after_data_pick][0].line;
      end
    end else if (rem == 3'd0 && first_pick != 2'd0 && after_header_pick != 2'd0) begin
      kind[1] = {1'b0, after_header_pick};
      rr_next = next_channel(after_header_pick);
      if (after_header_pick == first_pick) begin
        slot_hdr[1]                     = head[after_header_pick][1].hdr;
        take[after_header_pick][1]      = 1'b1;
        hdr_used_one[after_header_pick] = 1'b0;
        hdr_used_two[after_header_pick] = 1'b1;
        if (hdr_data(head[after_header_pick][1].hdr)) begin
          line_used = 1'b1;
          rem_next  = 3'd4;
          line_next = head[after_header_pick][1].line;
        end
      end else begin
        slot_hdr[1]                     = head[after_header_pick][0].hdr;
        take[after_header_pick][0]      = 1'b1;
        hdr_used_one[after_header_pick] = 1'b1;
        if (hdr_data(head[after_header_pick][0].hdr)) begin
          line_used = 1'b1;
          rem_next  = 3'd4;
          line_next = head[after_header_pick][0].line;
        end
      end
    end else begin
      rem_next  = rem_mid;
      line_next = line_mid;
    end

    sched = kind[0] != SLOT_EMPTY;

    // nothing moves without room for the beat
    if (!can_send) begin
      take         = '0;
      hdr_used_one = '0;
      hdr_used_two = '0;
      line_used    = 1'b0;
      sched        = 1'b0;
    end
  end

  // pipeline to the line buffer's read data
  logic            s1_valid;
  logic [1:0][2:0] s1_kind;
  hdr_t [1:0]      s1_hdr;
  logic            s1_free;
  logic [1:0]      s1_read;
  logic            s2_valid;
  logic [1:0][2:0] s2_kind;
  hdr_t [1:0]      s2_hdr;
  logic            s2_free;
  logic [5:0]      s2_free_line;
  logic            s3_valid;
  logic [1:0][2:0] s3_kind;
  hdr_t [1:0]      s3_hdr;
  logic            s3_free;
  logic [5:0]      s3_free_line;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rem      <= '0;
      cur_line <= '0;
      rr       <= 2'd1;
      s1_valid <= 1'b0;
      s1_read  <= '0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      if (can_send) begin
        rem      <= rem_next;
        cur_line <= line_next;
        rr       <= rr_next;
      end
      s1_valid <= sched;
      s1_read  <= sched ? slot_read : 2'b00;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind        <= kind;
    s1_hdr         <= slot_hdr;
    s1_free        <= free_now;
    ilb_rd_idx     <= slot_line;
    ilb_rd_quarter <= slot_quarter;
    s2_kind        <= s1_kind;
    s2_hdr         <= s1_hdr;
    s2_free        <= s1_valid && s1_free;
    s2_free_line   <= ilb_rd_idx[s1_read[1] ? 1 : 0];
    s3_kind        <= s2_kind;
    s3_hdr         <= s2_hdr;
    s3_free        <= s2_free;
    s3_free_line   <= s2_free_line;
  end

  assign ilb_rd_en = s1_read;
  assign busy      = rem != 3'd0 || s1_read != 2'b00;

  // beat assembly
  beat_t new_beat;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      new_beat.slot[3*s +: 3] = s3_kind[s];
      if (s3_kind[s] == SLOT_DATA)
        new_beat.data[128*s +: 128] = ilb_rd_slot_data[s];
      else if (s3_kind[s] == SLOT_EMPTY)
        new_beat.data[128*s +: 128] = '0;
      else
        new_beat.data[128*s +: 128] = s3_hdr[s];
    end
    new_beat.free      = s3_free;
    new_beat.free_line = s3_free_line;
  end

  // output fifo, entry 0 is the port register
  beat_t [BEATS-1:0] entry;
  logic  [2:0]       fill;
  logic  [2:0]       fill_next;
  logic              pop;
  logic              push;

  assign pop       = etx_valid && etx_ready;
  assign push      = s3_valid;
  assign fill_next = fill + 3'(push) - 3'(pop);

  logic [2:0] inflight_more;
  logic [2:0] inflight_same;

  assign inflight_more = inflight + 3'd1 - 3'(pop);
  assign inflight_same = inflight - 3'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < BEATS; i++) begin
      if (pop) begin
        if (i < BEATS - 1 && 3'(i + 1) < fill)
          entry[i] <= entry[(i + 1) % BEATS];
        else if (push && 3'(i + 1) == fill)
          entry[i] <= new_beat;
      end else if (push && 3'(i) == fill) begin
        entry[i] <= new_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fill     <= '0;
      inflight <= '0;
    end else begin
      fill     <= fill_next;
      inflight <= sched ? inflight_more : inflight_same;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      etx_valid <= 1'b0;
    else if (rst_q)
      etx_valid <= 1'b0;
    else
      etx_valid <= fill_next != 3'd0;
  end

  assign etx_data         = entry[0].data;
  assign etx_slot         = entry[0].slot;
  assign ilb_rd_free      = pop && entry[0].free;
  assign ilb_rd_free_line = entry[0].free_line;

endmodule
