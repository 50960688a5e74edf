module csa_line_buffer #(
  parameter int SWAP_COPIES = 4
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst,
  input  logic                   wr_hold,
  output logic                   wr_line_avail,
  output logic [5:0]             wr_line,
  input  logic                   wr_alloc,
  input  logic                   wr_release,
  input  logic [1:0]             wr_en,
  input  logic [1:0][5:0]        wr_idx,
  input  logic [1:0][1:0]        wr_quarter,
  input  logic [SWAP_COPIES-1:0] wr_swap,
  input  logic [1:0][127:0]      wr_slot_data,
  output logic [6:0]             wr_lines_freed,
  output logic [6:0]             wr_lines_held,

  input  logic                   rd_clk,
  input  logic                   rd_rst,
  input  logic                   rd_hold,
  input  logic [1:0]             rd_en,
  input  logic [1:0][5:0]        rd_idx,
  input  logic [1:0][1:0]        rd_quarter,
  output logic [1:0][127:0]      rd_slot_data,
  input  logic                   rd_free,
  input  logic [5:0]             rd_free_line
);

  localparam int LINES      = csa_pkg::LINES;
  localparam int SWAP_BITS  = 256 / SWAP_COPIES;
  localparam int READ_PARTS = 2;

  function automatic logic [6:0] to_gray(logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // macro pairs: pair 0 holds even quarters, pair 1 odd quarters, row = line * 2 + quarter / 2
  logic [1:0]        pair_write;
  logic [1:0][6:0]   pair_write_row;
  logic [255:0]      pair_write_data;
  logic [1:0]        pair_read;
  logic [1:0][6:0]   pair_read_row;
  logic [1:0][127:0] pair_read_data;
  logic [1:0][READ_PARTS-1:0] read_pair_q;
  logic [1:0][127:0] read_slot_q;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      if (wr_en[0] && wr_quarter[0][0] == pair[0]) begin
        pair_write[pair]     = 1'b1;
        pair_write_row[pair] = {wr_idx[0], wr_quarter[0][1]};
      end else begin
        pair_write[pair]     = wr_en[1] && wr_quarter[1][0] == pair[0];
        pair_write_row[pair] = {wr_idx[1], wr_quarter[1][1]};
      end
      if (rd_en[0] && rd_quarter[0][0] == pair[0]) begin
        pair_read[pair]     = 1'b1;
        pair_read_row[pair] = {rd_idx[0], rd_quarter[0][1]};
      end else begin
        pair_read[pair]     = rd_en[1] && rd_quarter[1][0] == pair[0];
        pair_read_row[pair] = {rd_idx[1], rd_quarter[1][1]};
      end
    end
  end

  // wr_swap (slot 0 to the odd pair, or slot 1 to the even pair) comes in
  // one copy for every SWAP_BITS bits of the two pairs
  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++)
      pair_write_data[bit_index] = wr_swap[bit_index / SWAP_BITS] ? wr_slot_data[bit_index < 128][bit_index % 128] :
                                                                    wr_slot_data[bit_index >= 128][bit_index % 128];
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    csa_rf_128x64 u_rf (
      .wclk       (wr_clk),
      .write_en   (pair_write[macro / 2]),
      .write_addr (pair_write_row[macro / 2]),
      .write_data (pair_write_data[128 * (macro / 2) + 64 * (macro % 2) +: 64]),
      .rclk       (rd_clk),
      .read_en    (pair_read[macro / 2]),
      .read_addr  (pair_read_row[macro / 2]),
      .read_data  (pair_read_data[macro / 2][64 * (macro % 2) +: 64])
    );
  end

  // Read data is registered at the macro pins. The pair select is kept
  // once for each half slot. A copy loads on a read and whenever it
  // differs from its input, which keeps synthesis from merging the copies.
  always_ff @(posedge rd_clk) begin
    for (int slot = 0; slot < 2; slot++)
      for (int part = 0; part < READ_PARTS; part++)
        if (rd_en[slot] || read_pair_q[slot][part] != rd_quarter[slot][0])
          read_pair_q[slot][part] <= rd_quarter[slot][0];
  end

  always_ff @(posedge rd_clk) begin
    for (int slot = 0; slot < 2; slot++)
      for (int bit_index = 0; bit_index < 128; bit_index++)
        read_slot_q[slot][bit_index] <= pair_read_data[read_pair_q[slot][bit_index * READ_PARTS / 128]][bit_index];
  end

  assign rd_slot_data = read_slot_q;

  // Freed lines return through an asynchronous FIFO of indices. After a
  // reset the writer first hands out every line from a counter, and only
  // then from the FIFO, so that the FIFO needs no reset of its own.
  logic [5:0] free_mem [LINES];
  logic       rd_rst_q;
  logic [6:0] push_bin;
  logic [6:0] push_gray;

  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_rst_q)
      rd_rst_q <= rd_rst;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_free && !rd_hold)
      free_mem[push_bin[5:0]] <= rd_free_line;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst_q) begin
      push_bin  <= '0;
      push_gray <= '0;
    end else if (rd_free && !rd_hold) begin
      push_bin  <= push_bin + 7'd1;
      push_gray <= to_gray(push_bin + 7'd1);
    end
  end

  logic       wr_rst_q;
  logic [6:0] fresh;
  logic [6:0] pop_bin;
  logic [6:0] pop_gray;
  logic [6:0] push_gray_sync;
  logic [6:0] push_bin_seen;
  logic [6:0] freed_q;
  logic       take_line;
  logic       last_pooled;

  csa_sync #(.WIDTH(7)) u_push_sync (
    .clk (wr_clk),
    .d   (push_gray),
    .q   (push_gray_sync)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_rst || wr_rst_q)
      wr_rst_q <= wr_rst;
  end

  assign take_line = wr_alloc && !wr_hold;

  // A released line goes back to where its allocation took it from, so that
  // the next allocation hands it out again. An index that is popped again
  // has not been written over, because its line was never freed.
  always_ff @(posedge wr_clk) begin
    if (wr_rst_q) begin
      fresh         <= '0;
      pop_bin       <= '0;
      pop_gray      <= '0;
      last_pooled   <= 1'b0;
      push_bin_seen <= '0;
      freed_q       <= '0;
    end else begin
      if (wr_release) begin
        if (last_pooled) begin
          pop_bin  <= pop_bin - 7'd1;
          pop_gray <= to_gray(pop_bin - 7'd1);
        end else begin
          fresh <= fresh - 7'd1;
        end
      end else if (take_line) begin
        if (fresh[6]) begin
          pop_bin  <= pop_bin + 7'd1;
          pop_gray <= to_gray(pop_bin + 7'd1);
        end else begin
          fresh <= fresh + 7'd1;
        end
      end
      if (take_line)
        last_pooled <= fresh[6];
      push_bin_seen <= from_gray(push_gray_sync);
      freed_q       <= from_gray(push_gray_sync) - push_bin_seen;
    end
  end

  assign wr_line_avail  = !wr_hold && (!fresh[6] || push_gray_sync != pop_gray);
  assign wr_line        = fresh[6] ? free_mem[pop_bin[5:0]] : fresh[5:0];
  assign wr_lines_freed = wr_hold ? '0 : freed_q;
  assign wr_lines_held  = fresh - (push_bin_seen - pop_bin);

  // each Gray pointer steps at most one bit a clock
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_q) begin
      assert (push_gray == to_gray(push_bin));
      if (rd_free && !rd_hold)
        assert (((push_gray ^ to_gray(push_bin + 7'd1)) & ((push_gray ^ to_gray(push_bin + 7'd1)) - 7'd1)) == '0);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_q) begin
      assert (pop_gray == to_gray(pop_bin));
      if (take_line)
        assert (wr_line_avail);
      assert (!(wr_release && take_line));
    end
  end

endmodule
