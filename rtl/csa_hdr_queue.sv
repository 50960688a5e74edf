module csa_hdr_queue #(
  parameter  int DEPTH       = 8,
  parameter  int WIDTH       = 134,
  parameter  int SHOW_DELAY  = 1,
  parameter  logic [WIDTH-1:0] AHEAD_BITS = '0,
  parameter  logic [WIDTH-1:0] MATCH_BITS = '0,
  parameter  bit REPLAY      = 1'b0,
  parameter  int DONES       = 3,
  parameter  int GIVES       = 2,
  localparam int COUNT_WIDTH = $clog2(DEPTH) + 2,
  localparam int FREE_WIDTH  = $clog2(DEPTH + 1),
  localparam int POS_WIDTH   = $clog2(DEPTH / 2) + 1
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst,
  input  logic                   wr_hold,
  input  logic [1:0]             wr_valid,
  input  logic [1:0][WIDTH-1:0]  wr_data,
  output logic [FREE_WIDTH-1:0]  wr_free,
  output logic [COUNT_WIDTH-1:0] wr_count,
  output logic [COUNT_WIDTH-1:0] wr_read_count,
  output logic [FREE_WIDTH-1:0]  wr_freed,

  input  logic                   rd_clk,
  input  logic                   rd_rst,
  input  logic                   rd_hold,
  output logic [1:0]             rd_avail,
  output logic [1:0][WIDTH-1:0]  rd_data,
  output logic [1:0][WIDTH-1:0]  rd_ahead,
  input  logic [1:0]             rd_take,
  output logic [1:0][WIDTH-1:0]  rd_last_data,
  input  logic [WIDTH-1:0]       rd_match_key,
  output logic                   rd_match,
  output logic [POS_WIDTH-1:0]   rd_match_pos,

  // replay: entries are released in order once done, and taken again from
  // the oldest one not released after a rewind
  input  logic                   rd_rewind,
  input  logic [DONES-1:0]       rd_done_valid,
  input  logic [DONES-1:0][POS_WIDTH-1:0] rd_done_pos,
  input  logic [GIVES-1:0]       rd_give_valid,
  input  logic [GIVES-1:0][POS_WIDTH-1:0] rd_give_pos,
  input  logic [GIVES-1:0]       rd_give_freed,
  output logic [1:0][POS_WIDTH-1:0] rd_pos,
  output logic [1:0]             rd_done,
  output logic [1:0]             rd_given,
  output logic [1:0]             rd_given_freed
);

  localparam int LANE_DEPTH = DEPTH / 2;
  localparam int ADDR_WIDTH = $clog2(LANE_DEPTH);
  localparam int SLICE      = 45;
  localparam int SLICES     = (WIDTH + SLICE - 1) / SLICE;

  function automatic logic [COUNT_WIDTH-1:0] to_gray(logic [COUNT_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] from_gray(logic [COUNT_WIDTH-1:0] value);
    logic [COUNT_WIDTH-1:0] result;
    result[COUNT_WIDTH-1] = value[COUNT_WIDTH-1];
    for (int i = COUNT_WIDTH - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] next_addr(logic [ADDR_WIDTH-1:0] addr);
    return addr == ADDR_WIDTH'(LANE_DEPTH - 1) ? '0 : addr + ADDR_WIDTH'(1);
  endfunction

  // storage, two lanes written in turn, no reset
  logic [1:0][LANE_DEPTH-1:0][WIDTH-1:0] lane_mem;

  // The lane and address selects are kept once for every slice of the
  // entry, so that each copy steers at most 45 bits. Every copy is updated
  // from its own value, which keeps synthesis from merging the copies.
  logic [SLICES-1:0]                      write_odd;
  logic [SLICES-1:0]                      read_odd;
  logic [SLICES-1:0][1:0][ADDR_WIDTH-1:0] read_addr_copy;
  logic [SLICES-1:0]                      last_odd;
  logic [SLICES-1:0][1:0][ADDR_WIDTH-1:0] last_addr_copy;

  // write side
  logic                   wr_rst_q;
  logic [COUNT_WIDTH-1:0] write_total;
  logic [COUNT_WIDTH-1:0] write_bin   [2];
  logic [COUNT_WIDTH-1:0] write_gray  [2];
  logic [ADDR_WIDTH-1:0]  write_addr  [2];
  logic [COUNT_WIDTH-1:0] read_gray_sync [2];
  logic [COUNT_WIDTH-1:0] read_bin_seen  [2];
  logic [COUNT_WIDTH-1:0] read_total_seen;
  logic [1:0]             write_take;
  logic                   write_lane;
  logic                   write_step;
  logic [1:0]             lane_write;
  logic [SLICES-1:0][1:0] slice_first;
  logic [SLICES-1:0][1:0] slice_write;
  logic [COUNT_WIDTH-1:0] lane_free [2];
  logic [COUNT_WIDTH:0]   free_here;
  logic [COUNT_WIDTH:0]   free_other;
  logic [COUNT_WIDTH-1:0] read_total_next;

  // read side
  logic                   rd_rst_q;
  logic [COUNT_WIDTH-1:0] read_total;
  logic [COUNT_WIDTH-1:0] read_bin   [2];
  logic [COUNT_WIDTH-1:0] read_gray  [2];
  logic [COUNT_WIDTH-1:0] read_shown [2];
  logic [COUNT_WIDTH-1:0] read_sent  [2];
  logic [COUNT_WIDTH-1:0] write_gray_sync [2];
  logic [1:0]             lane_ready;
  logic                   read_lane;
  logic                   read_step;
  logic [1:0]             read_take;
  logic [1:0]             lane_read;
  logic [COUNT_WIDTH-1:0] release_total;
  logic [ADDR_WIDTH-1:0]  release_addr [2];
  logic [COUNT_WIDTH-1:0] take_bin     [2];
  logic [COUNT_WIDTH-1:0] take_gray    [2];
  logic [1:0][LANE_DEPTH-1:0] entry_done;
  logic [1:0][LANE_DEPTH-1:0] entry_given;
  logic [1:0][LANE_DEPTH-1:0] entry_given_freed;
  logic [1:0]             release_take;
  logic                   release_lane;
  logic [1:0]             lane_release;
  logic [1:0][POS_WIDTH-1:0] release_pos;

  // The first valid entry goes to write_lane, a second one to the other
  // lane. Storage is written whether or not the side is held: the entry
  // lands in a free place and stays invisible while the pointers stand.
  assign write_take = wr_hold ? 2'b00 : wr_valid;
  assign write_lane = write_total[0];
  assign write_step = write_take[0] ^ write_take[1];

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      lane_write[lane] = lane == int'(write_lane) ? |write_take : &write_take;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        slice_first[slice][lane] = lane == int'(write_odd[slice]);
        slice_write[slice][lane] = slice_first[slice][lane] ? |wr_valid : &wr_valid;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    for (int lane = 0; lane < 2; lane++)
      for (int entry = 0; entry < LANE_DEPTH; entry++)
        for (int bit_index = 0; bit_index < WIDTH; bit_index++)
          if (slice_write[bit_index / SLICE][lane] && write_addr[lane] == ADDR_WIDTH'(entry))
            lane_mem[lane][entry][bit_index] <= slice_first[bit_index / SLICE][lane] && wr_valid[0] ?
                                                wr_data[0][bit_index] : wr_data[1][bit_index];
  end

  // The queue clear is registered again here. Loading only while it or its
  // input is high keeps synthesis from merging it with other units' copies.
  always_ff @(posedge wr_clk) begin
    if (wr_rst || wr_rst_q)
      wr_rst_q <= wr_rst;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_q) begin
      write_total <= '0;
      write_odd   <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        write_bin[lane]  <= '0;
        write_gray[lane] <= '0;
        write_addr[lane] <= '0;
      end
    end else begin
      write_total <= write_total + COUNT_WIDTH'(write_take[0]) + COUNT_WIDTH'(write_take[1]);
      for (int slice = 0; slice < SLICES; slice++)
        if (write_step)
          write_odd[slice] <= !write_odd[slice];
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_write[lane]) begin
          write_bin[lane]  <= write_bin[lane] + COUNT_WIDTH'(1);
          write_gray[lane] <= to_gray(write_bin[lane] + COUNT_WIDTH'(1));
          write_addr[lane] <= next_addr(write_addr[lane]);
        end
      end
    end
  end

  // reader's pointers in the write domain
  for (genvar lane = 0; lane < 2; lane++) begin : g_read_sync
    if (SHOW_DELAY == 0) begin : g_now
      assign read_sent[lane] = read_gray[lane];
    end else begin : g_late
      assign read_sent[lane] = read_shown[lane];
    end

    csa_sync #(.WIDTH(COUNT_WIDTH)) u_sync (
      .clk (wr_clk),
      .d   (read_sent[lane]),
      .q   (read_gray_sync[lane])
    );
  end

  // the freed count is taken straight from the synchronizers, a cycle ahead of wr_free
  assign read_total_next = from_gray(read_gray_sync[0]) + from_gray(read_gray_sync[1]);

  always_ff @(posedge wr_clk) begin
    if (wr_rst_q) begin
      read_bin_seen[0] <= '0;
      read_bin_seen[1] <= '0;
      read_total_seen  <= '0;
    end else begin
      read_bin_seen[0] <= from_gray(read_gray_sync[0]);
      read_bin_seen[1] <= from_gray(read_gray_sync[1]);
      read_total_seen  <= read_total_next;
    end
  end

  // free places, with writes alternating from the next lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      lane_free[lane] = COUNT_WIDTH'(LANE_DEPTH) - (write_bin[lane] - read_bin_seen[lane]);
    free_here  = {lane_free[write_lane], 1'b0};
    free_other = {lane_free[!write_lane], 1'b1};
  end

  assign wr_free       = wr_hold ? '0 : FREE_WIDTH'(free_here < free_other ? free_here : free_other);
  assign wr_count      = write_total;
  assign wr_read_count = read_total_seen;
  assign wr_freed      = wr_hold ? '0 : FREE_WIDTH'(read_total_next - read_total_seen);

  // read side
  for (genvar lane = 0; lane < 2; lane++) begin : g_write_sync
    csa_sync #(.WIDTH(COUNT_WIDTH)) u_sync (
      .clk (rd_clk),
      .d   (write_gray[lane]),
      .q   (write_gray_sync[lane])
    );
  end

  assign read_lane = read_total[0];

  // A replaying reader takes entries ahead of their release, and the writer
  // sees a place free only once it is released.
  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      lane_ready[lane] = write_gray_sync[lane] != (REPLAY ? take_gray[lane] : read_gray[lane]);
  end

  assign rd_avail[0] = !rd_hold && lane_ready[read_lane] && !lane_ready[!read_lane];
  assign rd_avail[1] = !rd_hold && lane_ready[read_lane] && lane_ready[!read_lane];

  // head entries, and the entries that were the head in the previous cycle
  logic [1:0][WIDTH-1:0] lane_head;
  logic [1:0][WIDTH-1:0] lane_last;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_head[lane][bit_index] = lane_mem[lane][read_addr_copy[bit_index / SLICE][lane]][bit_index];
        lane_last[lane][bit_index] = lane_mem[lane][last_addr_copy[bit_index / SLICE][lane]][bit_index];
      end
      rd_data[0][bit_index]      = lane_head[read_odd[bit_index / SLICE]][bit_index];
      rd_data[1][bit_index]      = lane_head[!read_odd[bit_index / SLICE]][bit_index];
      rd_last_data[0][bit_index] = lane_last[last_odd[bit_index / SLICE]][bit_index];
      rd_last_data[1][bit_index] = lane_last[!last_odd[bit_index / SLICE]][bit_index];
    end
  end

  // The reader may also take an entry's data in the cycle after its take.
  // With SHOW_DELAY 1 the writer learns of the free place only from
  // read_shown, one cycle later, so the entry cannot be written over before
  // then. With SHOW_DELAY 0 the writer must wait for more than one read
  // clock cycle by itself before it reuses a place, as a writer does that
  // waits for a credit of the link partner.
  always_ff @(posedge rd_clk) begin
    last_odd       <= read_odd;
    last_addr_copy <= read_addr_copy;
  end

  assign read_take = rd_hold ? 2'b00 : rd_take;
  assign read_step = read_take[0] ^ read_take[1];

  // The AHEAD_BITS of the two head entries are also kept in registers, for
  // a reader that decides on them early in its cycle. They are loaded from
  // the four oldest entries after this cycle's take. An entry is read here
  // at the earliest in the cycle in which its write reaches rd_avail, so its
  // bits have been stable since the cycle before.
  logic [3:0][WIDTH-1:0] ahead_from;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int entry = 0; entry < 4; entry++) begin
        logic                  lane;
        logic [ADDR_WIDTH-1:0] addr;
        lane = read_odd[bit_index / SLICE] ^ entry[0];
        addr = read_addr_copy[bit_index / SLICE][lane];
        if (entry >= 2)
          addr = next_addr(addr);
        ahead_from[entry][bit_index] = AHEAD_BITS[bit_index] && lane_mem[lane][addr][bit_index];
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    for (int entry = 0; entry < 2; entry++)
      rd_ahead[entry] <= ahead_from[entry + int'(read_take[0]) + int'(read_take[1])];
  end

  // release of done entries, oldest first, two a cycle at most
  assign release_lane   = REPLAY ? release_total[0] : read_lane;
  assign release_pos[0] = {release_addr[release_lane], release_lane};
  assign release_pos[1] = {release_addr[!release_lane], !release_lane};

  always_comb begin
    if (REPLAY) begin
      // Only a registered done flag releases an entry, a cycle after its done
      // event. The packer's events follow ltx_ready, which arrives late, and
      // the release drives the read, take and Gray pointers.
      release_take[0] = entry_done[release_lane][release_addr[release_lane]];
      release_take[1] = release_take[0] && entry_done[!release_lane][release_addr[!release_lane]];
    end else
      release_take = read_take;
    for (int lane = 0; lane < 2; lane++) begin
      lane_read[lane]    = lane == int'(read_lane) ? read_take[0] : read_take[1];
      lane_release[lane] = lane == int'(release_lane) ? release_take[0] : release_take[1];
    end
    for (int entry = 0; entry < 2; entry++) begin
      logic                  lane;
      logic [ADDR_WIDTH-1:0] addr;
      lane                  = read_lane ^ entry[0];
      addr                  = read_addr_copy[0][lane];
      rd_pos[entry]         = {addr, lane};
      rd_done[entry]        = entry_done[lane][addr];
      rd_given[entry]       = entry_given[lane][addr];
      rd_given_freed[entry] = entry_given_freed[lane][addr];
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_rst_q)
      rd_rst_q <= rd_rst;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst_q) begin
      read_total     <= '0;
      read_odd       <= '0;
      read_addr_copy <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        read_bin[lane]   <= '0;
        read_gray[lane]  <= '0;
        read_shown[lane] <= '0;
      end
    end else begin
      if (REPLAY && rd_rewind) begin
        read_total <= release_total + COUNT_WIDTH'(release_take[0]) + COUNT_WIDTH'(release_take[1]);
        for (int slice = 0; slice < SLICES; slice++) begin
          read_odd[slice] <= release_total[0] ^ (release_take[0] ^ release_take[1]);
          for (int lane = 0; lane < 2; lane++)
            read_addr_copy[slice][lane] <= lane_release[lane] ? next_addr(release_addr[lane]) : release_addr[lane];
        end
      end else begin
        read_total <= read_total + COUNT_WIDTH'(read_take[0]) + COUNT_WIDTH'(read_take[1]);
        for (int slice = 0; slice < SLICES; slice++) begin
          if (read_step)
            read_odd[slice] <= !read_odd[slice];
          for (int lane = 0; lane < 2; lane++)
            if (lane_read[lane])
              read_addr_copy[slice][lane] <= next_addr(read_addr_copy[slice][lane]);
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        read_shown[lane] <= read_gray[lane];
        if (lane_release[lane]) begin
          read_bin[lane]  <= read_bin[lane] + COUNT_WIDTH'(1);
          read_gray[lane] <= to_gray(read_bin[lane] + COUNT_WIDTH'(1));
        end
      end
    end
  end

  // Take pointers and done flags of a replaying reader. Neither is cleared
  // by the reader's hold, so that an entry done just before a hold is still
  // released, and one not done is taken again after it.
  always_ff @(posedge rd_clk) begin
    if (rd_rst_q) begin
      release_total     <= '0;
      entry_done        <= '0;
      entry_given       <= '0;
      entry_given_freed <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        release_addr[lane] <= '0;
        take_bin[lane]     <= '0;
        take_gray[lane]    <= '0;
      end
    end else begin
      release_total <= release_total + COUNT_WIDTH'(release_take[0]) + COUNT_WIDTH'(release_take[1]);
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_release[lane]) begin
          release_addr[lane]                          <= next_addr(release_addr[lane]);
          entry_done[lane][release_addr[lane]]        <= 1'b0;
          entry_given[lane][release_addr[lane]]       <= 1'b0;
          entry_given_freed[lane][release_addr[lane]] <= 1'b0;
        end
        if (rd_rewind) begin
          take_bin[lane]  <= read_bin[lane] + COUNT_WIDTH'(lane_release[lane]);
          take_gray[lane] <= to_gray(read_bin[lane] + COUNT_WIDTH'(lane_release[lane]));
        end else if (lane_read[lane]) begin
          take_bin[lane]  <= take_bin[lane] + COUNT_WIDTH'(1);
          take_gray[lane] <= to_gray(take_bin[lane] + COUNT_WIDTH'(1));
        end
      end
      // an entry being released is done already, and is never marked twice
      for (int event_index = 0; event_index < DONES; event_index++)
        if (rd_done_valid[event_index])
          entry_done[rd_done_pos[event_index][0]][rd_done_pos[event_index][POS_WIDTH-1:1]] <= 1'b1;
      for (int event_index = 0; event_index < GIVES; event_index++)
        if (rd_give_valid[event_index] &&
            !(rd_give_pos[event_index] == release_pos[0] && release_take[0]) &&
            !(rd_give_pos[event_index] == release_pos[1] && release_take[1])) begin
          entry_given[rd_give_pos[event_index][0]][rd_give_pos[event_index][POS_WIDTH-1:1]]       <= 1'b1;
          entry_given_freed[rd_give_pos[event_index][0]][rd_give_pos[event_index][POS_WIDTH-1:1]] <= rd_give_freed[event_index];
        end
    end
  end

  // An entry that the synchronized write pointer shows and that has not been
  // taken is compared with the reader's key over the MATCH_BITS. The entries
  // shown are kept a cycle late, so an entry counts from one cycle after it
  // is shown until one cycle after its take. The place of a match is the OR
  // of the matching places, which the reader uses only where one entry at
  // most can match.
  if (MATCH_BITS != '0) begin : g_match
    logic [1:0][LANE_DEPTH-1:0] unread;

    always_ff @(posedge rd_clk) begin
      for (int lane = 0; lane < 2; lane++)
        for (int entry = 0; entry < LANE_DEPTH; entry++) begin
          logic [ADDR_WIDTH-1:0]  head;
          logic [COUNT_WIDTH-1:0] ahead;
          head  = read_addr_copy[0][lane];
          ahead = entry >= int'(head) ? COUNT_WIDTH'(entry - int'(head)) : COUNT_WIDTH'(entry + LANE_DEPTH - int'(head));
          unread[lane][entry] <= !rd_rst_q && !rd_hold &&
                                 ahead < from_gray(write_gray_sync[lane]) - (REPLAY ? take_bin[lane] : read_bin[lane]);
        end
    end

    always_comb begin
      rd_match     = 1'b0;
      rd_match_pos = '0;
      for (int lane = 0; lane < 2; lane++)
        for (int entry = 0; entry < LANE_DEPTH; entry++)
          if (unread[lane][entry] && ((lane_mem[lane][entry] ^ rd_match_key) & MATCH_BITS) == '0) begin
            rd_match     = 1'b1;
            rd_match_pos = rd_match_pos | {ADDR_WIDTH'(entry), 1'(lane)};
          end
    end
  end else begin : g_no_match
    assign rd_match     = 1'b0;
    assign rd_match_pos = '0;
  end

  // each Gray pointer steps at most one bit a clock
  function automatic logic one_bit_step(logic [COUNT_WIDTH-1:0] current, logic [COUNT_WIDTH-1:0] upcoming);
    logic [COUNT_WIDTH-1:0] change;
    change = current ^ upcoming;
    return (change & (change - COUNT_WIDTH'(1))) == '0;
  endfunction

  always_ff @(posedge wr_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!wr_rst_q) begin
        assert (write_gray[lane] == to_gray(write_bin[lane]));
        if (lane_write[lane])
          assert (one_bit_step(write_gray[lane], to_gray(write_bin[lane] + COUNT_WIDTH'(1))));
      end
    end
  end

  // A done event in the last cycle of a rewind would release its entry only
  // after the read pointers were set, and the entry would be taken again.
  logic rewind_done;

  always_ff @(posedge rd_clk)
    rewind_done <= REPLAY && rd_rewind && rd_done_valid != '0;

  always_ff @(posedge rd_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!rd_rst_q) begin
        assert (read_gray[lane] == to_gray(read_bin[lane]));
        assert (one_bit_step(read_shown[lane], read_gray[lane]));
        if (lane_read[lane])
          assert (one_bit_step(read_gray[lane], to_gray(read_bin[lane] + COUNT_WIDTH'(1))));
      end
    end
    if (!rd_rst_q && !rd_hold)
      assert (rd_take != 2'b10 && (!rd_take[0] || rd_avail != 2'b00) && (!rd_take[1] || rd_avail[1]));
    // a replaying reader marks done only what it has taken and not released
    if (REPLAY && !rd_rst_q) begin
      assert (!rd_rewind || rd_hold);
      assert (!rewind_done || rd_rewind);
      assert (COUNT_WIDTH'(read_total - release_total) <= COUNT_WIDTH'(DEPTH));
      for (int event_index = 0; event_index < DONES; event_index++)
        if (rd_done_valid[event_index])
          assert (!entry_done[rd_done_pos[event_index][0]][rd_done_pos[event_index][POS_WIDTH-1:1]]);
    end
  end

endmodule
