module csa_emu_tx (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  xrst,

  // etx port
  output logic                  etx_valid,
  input  logic                  etx_ready,
  output logic [255:0]          etx_data,
  output logic [5:0]            etx_slot,
  input  logic [7:0]            etx_crd,

  // ingress request, snoop and response queues, read side
  input  logic [1:0]            ireq_rd_avail,
  input  csa_pkg::msg_t [1:0]   ireq_rd_ahead,
  output logic [1:0]            ireq_rd_take,
  input  csa_pkg::msg_t [1:0]   ireq_rd_last_data,
  input  logic [1:0]            isnp_rd_avail,
  input  csa_pkg::msg_t [1:0]   isnp_rd_ahead,
  output logic [1:0]            isnp_rd_take,
  input  csa_pkg::msg_t [1:0]   isnp_rd_last_data,
  input  logic [1:0]            irsp_rd_avail,
  input  csa_pkg::msg_t [1:0]   irsp_rd_ahead,
  output logic [1:0]            irsp_rd_take,
  input  csa_pkg::msg_t [1:0]   irsp_rd_last_data,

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

  // A beat waits up to three cycles in its place for the line buffer's
  // two-cycle read, so four places keep one beat a cycle with a registered
  // count.
  localparam int PLACES = 4;
  localparam int PARTS  = 4;

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   slot;
    logic         free;
    logic [5:0]   free_line;
  } beat_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    if (rst || rst_q)
      rst_q <= rst;
  end

  // queues by channel, numbered as slot types
  logic [3:1][1:0]   avail;
  msg_t [3:1][1:0]   head;
  logic [3:1][1:0]   take;
  msg_t [3:1][1:0]   last;

  assign avail[1]     = ireq_rd_avail;
  assign avail[2]     = isnp_rd_avail;
  assign avail[3]     = irsp_rd_avail;
  assign head[1]      = ireq_rd_ahead;
  assign head[2]      = isnp_rd_ahead;
  assign head[3]      = irsp_rd_ahead;
  assign last[1]      = ireq_rd_last_data;
  assign last[2]      = isnp_rd_last_data;
  assign last[3]      = irsp_rd_last_data;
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
  logic [2:0]      places_used;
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
  logic [1:0][1:0] slot_channel;
  logic [1:0]      slot_entry;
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
    can_send     = places_used != 3'(PLACES);
    take         = '0;
    hdr_used_one = '0;
    hdr_used_two = '0;
    line_used    = 1'b0;
    kind         = '0;
    slot_channel = '0;
    slot_entry   = '0;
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
      slot_channel[0]          = first_pick;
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
      slot_channel[1]               = after_data_pick;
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
        slot_channel[1]                 = after_header_pick;
        slot_entry[1]                   = 1'b1;
        take[after_header_pick][1]      = 1'b1;
        hdr_used_one[after_header_pick] = 1'b0;
        hdr_used_two[after_header_pick] = 1'b1;
        if (hdr_data(head[after_header_pick][1].hdr)) begin
          line_used = 1'b1;
          rem_next  = 3'd4;
          line_next = head[after_header_pick][1].line;
        end
      end else begin
        slot_channel[1]                 = after_header_pick;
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

  // Each scheduled beat takes a place at once. Its headers are copied from
  // the queues in the next cycle (rd_last_data), its data slots when the
  // line buffer returns them two cycles after the read, and the beat then
  // moves to the port register.
  beat_t [PLACES-1:0]             place;
  logic  [PLACES-1:0]             place_full;
  logic  [PLACES-1:0]             place_done;
  logic  [1:0]                    in_place;
  logic                           s1_valid;
  logic  [1:0]                    s1_copy;
  logic  [1:0]                    s1_read;
  logic  [PLACES-1:0]             s1_place_hot;
  logic  [1:0]                    s2_read;
  logic  [PLACES-1:0]             s2_place_hot;
  logic  [1:0]                    s3_read;
  logic  [1:0][5:0]               source;

  // The selects of the 256 data bits are kept once for every 64-bit part
  // (index PARTS steers the rest of the beat). Each copy loads on a change
  // of its own value, which keeps synthesis from merging the copies.
  logic  [PARTS-1:0][5:0]         s1_source;
  logic  [PARTS-1:0][PLACES-1:0]  s3_place_hot;
  logic  [PARTS:0][PLACES-1:0]    out_hot;
  logic  [PARTS:0][PLACES-1:0]    out_hot_turned;
  logic  [PARTS:0]                out_match;
  logic  [PARTS-1:0][63:0]        copied;

  // queue entries as one-hot sources, so that the copy is an and-or
  always_comb begin
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 6; i++)
        source[s][i] = kind[s] != SLOT_DATA && kind[s] != SLOT_EMPTY &&
                       slot_channel[s] == 2'(i / 2 + 1) && slot_entry[s] == i[0];
  end

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      copied[part] = '0;
      for (int i = 0; i < 6; i++)
        copied[part] = copied[part] | ({64{s1_source[part][i]}} & last[i / 2 + 1][i % 2].hdr[64 * (part % 2) +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rem      <= '0;
      cur_line <= '0;
      rr       <= 2'd1;
      s1_valid <= 1'b0;
      s1_read  <= '0;
      s2_read  <= '0;
      s3_read  <= '0;
    end else begin
      if (can_send) begin
        rem      <= rem_next;
        cur_line <= line_next;
        rr       <= rr_next;
      end
      s1_valid <= sched;
      s1_read  <= sched ? slot_read : 2'b00;
      s2_read  <= s1_read;
      s3_read  <= s2_read;
    end
  end

  always_ff @(posedge clk) begin
    ilb_rd_idx     <= slot_line;
    ilb_rd_quarter <= slot_quarter;
    s1_copy        <= {kind[1] != SLOT_DATA, kind[0] != SLOT_DATA};
    s1_place_hot   <= PLACES'(1) << in_place;
    s2_place_hot   <= s1_place_hot;
    for (int part = 0; part < PARTS; part++) begin
      if (sched || s1_source[part] != source[part / 2])
        s1_source[part] <= source[part / 2];
      if (s2_read != 2'b00 || s3_place_hot[part] != s2_place_hot)
        s3_place_hot[part] <= s2_place_hot;
    end
  end

  assign ilb_rd_en = s1_read;
  assign busy      = rem != 3'd0 || s1_read != 2'b00;

  // the oldest beat, with the line data that arrives in this cycle
  logic [PARTS:0]       out_ready;
  logic [PARTS:0]       load;
  logic [PARTS-1:0]     fill;
  logic [PARTS-1:0][63:0] out_data;
  logic [5:0]           out_slot;
  logic                 out_free;
  logic [5:0]           out_free_line;
  logic                 move;
  logic                 pop;

  assign pop    = etx_valid && etx_ready;

  always_comb begin
    for (int part = 0; part <= PARTS; part++) begin
      out_ready[part]      = |(out_hot[part] & place_full) &&
                             (|(out_hot[part] & place_done) || (s3_read != 2'b00 && out_match[part]));
      load[part]           = etx_ready ? out_ready[part] : out_ready[part] && !etx_valid;
      out_hot_turned[part] = {out_hot[part][PLACES-2:0], out_hot[part][PLACES-1]};
    end
    for (int part = 0; part < PARTS; part++) begin
      fill[part]     = s3_read[part / 2] && out_match[part];
      out_data[part] = '0;
      for (int i = 0; i < PLACES; i++)
        out_data[part] = out_data[part] | ({64{out_hot[part][i]}} & place[i].data[64 * part +: 64]);
      if (fill[part])
        out_data[part] = ilb_rd_slot_data[part / 2][64 * (part % 2) +: 64];
    end
    out_slot      = '0;
    out_free      = 1'b0;
    out_free_line = '0;
    for (int i = 0; i < PLACES; i++) begin
      out_slot      = out_slot | ({6{out_hot[PARTS][i]}} & place[i].slot);
      out_free      = out_free | (out_hot[PARTS][i] & place[i].free);
      out_free_line = out_free_line | ({6{out_hot[PARTS][i]}} & place[i].free_line);
    end
  end

  assign move = load[PARTS];

  // The crossing reset returns every line to the pool, so beats still on
  // their way out must not free their lines a second time.
  always_ff @(posedge clk) begin
    if (sched) begin
      for (int s = 0; s < 2; s++)
        place[in_place].slot[3*s +: 3] <= kind[s];
      place[in_place].free      <= free_now;
      place[in_place].free_line <= slot_line[slot_read[1] ? 1 : 0];
    end
    for (int i = 0; i < PLACES; i++) begin
      for (int part = 0; part < PARTS; part++) begin
        if (s1_valid && s1_copy[part / 2] && s1_place_hot[i])
          place[i].data[64 * part +: 64] <= copied[part];
        if (s3_read[part / 2] && s3_place_hot[part][i])
          place[i].data[64 * part +: 64] <= ilb_rd_slot_data[part / 2][64 * (part % 2) +: 64];
      end
    end
    if (xrst)
      for (int i = 0; i < PLACES; i++)
        place[i].free <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      place_full  <= '0;
      place_done  <= '0;
      in_place    <= '0;
      places_used <= '0;
      out_match   <= '0;
      for (int part = 0; part <= PARTS; part++)
        out_hot[part] <= PLACES'(1);
    end else begin
      place_done <= place_done | (s3_read != 2'b00 ? s3_place_hot[0] : '0) |
                    (s1_valid && s1_read == 2'b00 ? s1_place_hot : '0);
      if (move)
        place_full <= place_full & ~out_hot[PARTS];
      if (sched) begin
        place_full[in_place] <= 1'b1;
        place_done[in_place] <= 1'b0;
        in_place             <= in_place + 2'd1;
      end
      case ({sched, move})
        2'b10:   places_used <= places_used + 3'd1;
        2'b01:   places_used <= places_used - 3'd1;
        default: places_used <= places_used;
      endcase
      for (int part = 0; part <= PARTS; part++) begin
        out_hot[part]   <= load[part] ? out_hot_turned[part] : out_hot[part];
        out_match[part] <= load[part] ? |(s2_place_hot & out_hot_turned[part]) : |(s2_place_hot & out_hot[part]);
      end
    end
  end

  // port register
  beat_t port;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      etx_valid <= 1'b0;
    else if (rst_q)
      etx_valid <= 1'b0;
    else if (move)
      etx_valid <= 1'b1;
    else if (pop)
      etx_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++)
      if (load[part])
        port.data[64 * part +: 64] <= out_data[part];
    if (move) begin
      port.slot      <= out_slot;
      port.free      <= out_free;
      port.free_line <= out_free_line;
    end
    if (xrst)
      port.free <= 1'b0;
  end

  assign etx_data = port.data;
  assign etx_slot = port.slot;

  // a line is freed in the cycle after its last beat was accepted, so that etx_ready meets only the port register
  always_ff @(posedge clk) begin
    if (rst_q)
      ilb_rd_free <= 1'b0;
    else
      ilb_rd_free <= pop && port.free && !xrst;
    ilb_rd_free_line <= port.free_line;
  end

endmodule
