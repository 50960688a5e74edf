module csa_snoop_responder
  import csa_pkg::*;
#(
  parameter int COUNT_WIDTH = 5,
  parameter int FREE_WIDTH  = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        emu_reset,
  input  logic [15:0]                 snoop_threshold,

  input  logic [1:0]                  arrive_valid,
  input  hdr_t [1:0]                  arrive_hdr,
  input  logic [1:0][COUNT_WIDTH-1:0] arrive_mark,
  output logic [1:0][3:0]             arrive_slot,

  input  logic                        fill_valid,
  input  logic [3:0]                  fill_slot,
  input  logic                        fill_owned,
  input  logic                        fill_keep,
  input  logic                        fill_wb,
  input  logic                        bi_valid,
  input  logic [37:0]                 bi_line,
  input  logic                        flush_valid,

  input  logic [RESP_ENTRIES-1:0]     free_mask,
  output hdr_t [RESP_ENTRIES-1:0]     slot_hdr,
  output logic [RESP_ENTRIES-1:0]     entry_valid,
  output logic [RESP_ENTRIES-1:0]     entry_keep,
  output logic [RESP_ENTRIES-1:0]     entry_wb,

  input  logic [COUNT_WIDTH-1:0]      irsp_wr_count,
  input  logic [COUNT_WIDTH-1:0]      irsp_wr_read_count,
  output logic [1:0]                  isnp_wr_valid,
  output msg_t [1:0]                  isnp_wr_data,
  input  logic [FREE_WIDTH-1:0]       isnp_wr_free,

  output logic                        snoop_timeout
);

  localparam int ENTRIES = RESP_ENTRIES;
  localparam int ORDER   = ENTRIES + 1;
  localparam logic [4:0] BI_CODE = 5'(ENTRIES);

  function automatic logic mark_reached(logic [COUNT_WIDTH-1:0] mark, logic [COUNT_WIDTH-1:0] count);
    logic [COUNT_WIDTH-1:0] distance;
    distance = count - mark;
    return !distance[COUNT_WIDTH-1];
  endfunction

  function automatic logic [4:0] next_order(logic [4:0] position);
    return position == 5'(ORDER - 1) ? '0 : position + 5'd1;
  endfunction

  // snoop slots, held from arrival until answered, handed out from a list of free slots
  logic [COUNT_WIDTH-1:0] slot_mark [ENTRIES];
  logic [ENTRIES-1:0]     slot_reached;
  logic [3:0]             free_list [ENTRIES];
  logic [3:0]             free_rd;
  logic [3:0]             free_wr;
  logic                   free_push;
  logic [3:0]             free_slot;
  logic [1:0]             taken;
  logic [3:0]             next_rd;
  logic [3:0]             next_slot [2];
  logic [1:0][ENTRIES-1:0] arrive_one;
  logic [15:0]            entry_timer [ENTRIES];
  logic [ENTRIES-1:0]     entry_owned;
  logic [ENTRIES-1:0]     entry_flagged;

  // the next two free slots wait in registers so that the slot write enables decode from flops
  always_comb begin
    free_push = free_mask != '0;
    free_slot = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (free_mask[i])
        free_slot = 4'(i);
    taken   = 2'(arrive_valid[0]) + 2'(arrive_valid[1]);
    next_rd = free_rd + 4'(taken);
    for (int k = 0; k < 2; k++)
      next_slot[k] = free_push && free_wr == next_rd + 4'(k) ? free_slot : free_list[next_rd + 4'(k)];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_rd        <= '0;
      free_wr        <= '0;
      arrive_slot[0] <= 4'd0;
      arrive_slot[1] <= 4'd1;
      arrive_one[0]  <= ENTRIES'(1);
      arrive_one[1]  <= ENTRIES'(2);
      for (int i = 0; i < ENTRIES; i++)
        free_list[i] <= 4'(i);
    end else begin
      free_rd        <= next_rd;
      arrive_slot[0] <= next_slot[0];
      arrive_slot[1] <= next_slot[1];
      arrive_one[0]  <= ENTRIES'(1) << next_slot[0];
      arrive_one[1]  <= ENTRIES'(1) << next_slot[1];
      if (free_push) begin
        free_list[free_wr] <= free_slot;
        free_wr            <= free_wr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++)
      for (int k = 0; k < 2; k++)
        if (arrive_valid[k] && arrive_one[k][i]) begin
          slot_hdr[i]  <= arrive_hdr[k];
          slot_mark[i] <= arrive_mark[k];
        end
  end

  // timers
  logic [ENTRIES-1:0] timeout_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      timeout_now[i] = entry_valid[i] && entry_owned[i] && !entry_flagged[i] && entry_timer[i] >= snoop_threshold;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (fill_valid && fill_slot == 4'(i))
        entry_timer[i] <= '0;
      else if (entry_timer[i] != 16'hffff)
        entry_timer[i] <= entry_timer[i] + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_reached  <= '0;
      entry_valid   <= '0;
      entry_owned   <= '0;
      entry_keep    <= '0;
      entry_wb      <= '0;
      entry_flagged <= '0;
      snoop_timeout <= 1'b0;
    end else begin
      snoop_timeout <= timeout_now != '0;
      for (int i = 0; i < ENTRIES; i++)
        slot_reached[i] <= slot_reached[i] || mark_reached(slot_mark[i], irsp_wr_read_count);
      entry_flagged <= entry_flagged | timeout_now;
      entry_valid   <= entry_valid & ~free_mask;
      for (int i = 0; i < ENTRIES; i++)
        for (int k = 0; k < 2; k++)
          if (arrive_valid[k] && arrive_one[k][i])
            slot_reached[i] <= mark_reached(arrive_mark[k], irsp_wr_read_count);
      if (fill_valid) begin
        entry_valid[fill_slot]   <= 1'b1;
        entry_owned[fill_slot]   <= fill_owned;
        entry_keep[fill_slot]    <= fill_keep;
        entry_wb[fill_slot]      <= fill_wb;
        entry_flagged[fill_slot] <= 1'b0;
      end
    end
  end

  // back-invalidation slot
  logic [37:0]            bi_hold_line;
  logic [COUNT_WIDTH-1:0] bi_mark;
  logic                   bi_reached;

  always_ff @(posedge clk) begin
    if (bi_valid) begin
      bi_hold_line <= bi_line;
      bi_mark      <= irsp_wr_count;
    end
    if (rst)
      bi_reached <= 1'b0;
    else if (bi_valid)
      bi_reached <= mark_reached(irsp_wr_count, irsp_wr_read_count);
    else
      bi_reached <= bi_reached || mark_reached(bi_mark, irsp_wr_read_count);
  end

  // FLUSH waits for the host responses that the response queue held when
  // it was issued, so that a grant taken before a link reset reaches the
  // model ahead of it
  logic [COUNT_WIDTH-1:0] flush_mark;
  logic                   flush_reached;

  always_ff @(posedge clk) begin
    if (flush_valid)
      flush_mark <= irsp_wr_count;
    if (rst)
      flush_reached <= 1'b0;
    else if (flush_valid)
      flush_reached <= mark_reached(irsp_wr_count, irsp_wr_read_count);
    else
      flush_reached <= flush_reached || mark_reached(flush_mark, irsp_wr_read_count);
  end

  // send order, with the oldest entry held in a register
  logic [4:0] order_code [ORDER];
  logic [4:0] order_wr;
  logic [4:0] order_rd;
  logic [4:0] order_count;
  logic       order_push;
  logic [4:0] order_push_code;
  logic [4:0] head_code;
  logic       head_valid;
  logic       head_ready;
  logic       head_load;
  logic       send;
  logic       room;
  logic       flush_pending;
  logic       send_flush;
  logic       behind_push;
  logic       behind_pop;

  assign order_push      = !emu_reset && (fill_valid || bi_valid);
  assign order_push_code = bi_valid ? BI_CODE : {1'b0, fill_slot};
  assign head_ready      = head_valid && (head_code == BI_CODE ? bi_reached : slot_reached[head_code[3:0]]);
  assign room            = isnp_wr_free > FREE_WIDTH'(isnp_wr_valid[0]);
  assign send_flush      = flush_pending && flush_reached && room && !emu_reset;
  assign send            = !flush_pending && head_ready && room && !emu_reset;
  assign head_load       = send || !head_valid;
  assign behind_pop      = head_load && order_count != '0;
  assign behind_push     = order_push && !(head_load && order_count == '0);

  always_ff @(posedge clk) begin
    if (behind_push)
      order_code[order_wr] <= order_push_code;
  end

  always_ff @(posedge clk) begin
    if (rst || emu_reset) begin
      order_wr      <= '0;
      order_rd      <= '0;
      order_count   <= '0;
      head_code     <= '0;
      head_valid    <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (behind_push)
        order_wr <= next_order(order_wr);
      if (behind_pop)
        order_rd <= next_order(order_rd);
      order_count <= order_count + 5'(behind_push) - 5'(behind_pop);
      if (head_load) begin
        head_valid <= behind_pop || order_push;
        head_code  <= behind_pop ? order_code[order_rd] : order_push_code;
      end
      if (flush_valid)
        flush_pending <= 1'b1;
      else if (send_flush)
        flush_pending <= 1'b0;
    end
  end

  // ingress snoop queue write
  hdr_t send_hdr;

  always_comb begin
    send_hdr = '0;
    if (send_flush)
      send_hdr[7:0] = OP_FLUSH;
    else if (head_code == BI_CODE) begin
      send_hdr[7:0]   = OP_BI_INV;
      send_hdr[63:26] = bi_hold_line;
    end else
      send_hdr = slot_hdr[head_code[3:0]];
  end

  always_ff @(posedge clk) begin
    isnp_wr_data[0] <= '{line: '0, hdr: send_hdr};
    isnp_wr_data[1] <= '0;
    if (rst)
      isnp_wr_valid <= '0;
    else
      isnp_wr_valid <= {1'b0, send_flush || send};
  end

endmodule
