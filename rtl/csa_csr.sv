module csa_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        link_clk,
  input  logic        link_rst,

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_irq,

  input  logic        lrx_flit,
  input  logic        ltx_flit,
  input  logic        snoop_local,
  input  logic        snoop_forwarded,
  input  logic        back_inval,
  input  logic        snoop_timeout,
  input  logic        bad_slot,
  input  logic        recovery,
  input  logic        emu_reset,
  output logic [15:0] snoop_threshold
);

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_SNOOP_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_LRX_FLITS       = 12'h010;
  localparam logic [11:0] ADDR_LTX_FLITS       = 12'h014;
  localparam logic [11:0] ADDR_SNOOP_LOCAL     = 12'h018;
  localparam logic [11:0] ADDR_SNOOP_FORWARDED = 12'h01C;
  localparam logic [11:0] ADDR_BACK_INVAL      = 12'h020;

  localparam logic [31:0] ID_VALUE        = 32'h4353_4101;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0F00;
  localparam logic [1:0]  RESP_OKAY       = 2'd0;
  localparam logic [1:0]  RESP_SLVERR     = 2'd2;

  logic        cfg_reset;
  logic        aw_full;
  logic [11:0] aw_addr;
  logic        w_full;
  logic [15:0] w_data;
  logic [1:0]  w_strb;
  logic        ar_full;
  logic [11:0] ar_addr;
  logic        write_now;
  logic        read_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        irq_enable;
  logic [15:0] threshold_cfg;
  logic        status_timeout;
  logic        status_bad_slot;
  logic        clear_timeout;
  logic        clear_bad_slot;
  logic [31:0] read_value;
  logic        read_listed;
  logic        write_listed;

  // link domain

  logic        link_reset;
  logic [4:0]  event_pulse;
  logic [31:0] lrx_flits;
  logic [31:0] ltx_flits;
  logic [31:0] snoops_local;
  logic [31:0] snoops_forwarded;
  logic [31:0] back_invals;
  logic        timeout_last;
  logic        timeout_held;
  logic        bad_slot_last;
  logic        bad_slot_held;
  logic        recovery_link;
  logic        emu_reset_link;
  logic [15:0] threshold;

  always_ff @(posedge link_clk) begin
    link_reset <= link_rst;
  end

  // counters
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      event_pulse      <= '0;
      lrx_flits        <= '0;
      ltx_flits        <= '0;
      snoops_local     <= '0;
      snoops_forwarded <= '0;
      back_invals      <= '0;
    end else begin
      event_pulse      <= {back_inval, snoop_forwarded, snoop_local, ltx_flit, lrx_flit};
      lrx_flits        <= lrx_flits + 32'(event_pulse[0]);
      ltx_flits        <= ltx_flits + 32'(event_pulse[1]);
      snoops_local     <= snoops_local + 32'(event_pulse[2]);
      snoops_forwarded <= snoops_forwarded + 32'(event_pulse[3]);
      back_invals      <= back_invals + 32'(event_pulse[4]);
    end
  end

  // a status pulse lasts half a cfg cycle, so it is held for two link cycles,
  // which always contain exactly one cfg_clk edge since the edges are aligned
  always_ff @(posedge link_clk) begin
    if (link_reset) begin
      timeout_last   <= 1'b0;
      timeout_held   <= 1'b0;
      bad_slot_last  <= 1'b0;
      bad_slot_held  <= 1'b0;
      recovery_link  <= 1'b0;
      emu_reset_link <= 1'b0;
      threshold      <= THRESHOLD_RESET;
    end else begin
      timeout_last   <= snoop_timeout;
      timeout_held   <= snoop_timeout | timeout_last;
      bad_slot_last  <= bad_slot;
      bad_slot_held  <= bad_slot | bad_slot_last;
      recovery_link  <= recovery;
      emu_reset_link <= emu_reset;
      threshold      <= threshold_cfg;
    end
  end

  assign snoop_threshold = threshold;

  // cfg domain

  always_ff @(posedge cfg_clk) begin
    cfg_reset <= cfg_rst;
  end

  // address decode
  always_comb begin
    read_listed = 1'b1;
    unique case (ar_addr)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CTRL:            read_value = {31'd0, irq_enable};
      ADDR_STATUS:          read_value = {28'd0, emu_reset_link, recovery_link,
                                          status_bad_slot, status_timeout};
      ADDR_SNOOP_THRESHOLD: read_value = {16'd0, threshold_cfg};
      ADDR_LRX_FLITS:       read_value = lrx_flits;
      ADDR_LTX_FLITS:       read_value = ltx_flits;
      ADDR_SNOOP_LOCAL:     read_value = snoops_local;
      ADDR_SNOOP_FORWARDED: read_value = snoops_forwarded;
      ADDR_BACK_INVAL:      read_value = back_invals;
      default: begin
        read_value  = 32'd0;
        read_listed = 1'b0;
      end
    endcase
  end

  always_comb begin
    unique case (aw_addr)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_SNOOP_THRESHOLD, ADDR_LRX_FLITS,
      ADDR_LTX_FLITS, ADDR_SNOOP_LOCAL, ADDR_SNOOP_FORWARDED, ADDR_BACK_INVAL:
        write_listed = 1'b1;
      default:
        write_listed = 1'b0;
    endcase
  end

  // handshakes, one write and one read at a time
  assign write_now    = aw_full & w_full & ~csr_bvalid;
  assign read_now     = ar_full & ~csr_rvalid;
  assign aw_full_next = ~cfg_reset & (aw_full | (csr_awvalid & csr_awready)) & ~write_now;
  assign w_full_next  = ~cfg_reset & (w_full | (csr_wvalid & csr_wready)) & ~write_now;
  assign ar_full_next = ~cfg_reset & (ar_full | (csr_arvalid & csr_arready)) & ~read_now;
  assign bvalid_next  = ~cfg_reset & (write_now | (csr_bvalid & ~csr_bready));
  assign rvalid_next  = ~cfg_reset & (read_now | (csr_rvalid & ~csr_rready));

  // only the port valid and ready flops take the synchronizer output as an
  // asynchronous clear, so that the port stops at the edge at which cfg_rst_n falls
  always_ff @(posedge cfg_clk or posedge cfg_rst) begin
    if (cfg_rst) begin
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
      csr_bvalid  <= 1'b0;
      csr_arready <= 1'b0;
      csr_rvalid  <= 1'b0;
    end else begin
      csr_awready <= ~aw_full_next & ~bvalid_next;
      csr_wready  <= ~w_full_next & ~bvalid_next;
      csr_bvalid  <= bvalid_next;
      csr_arready <= ~ar_full_next & ~rvalid_next;
      csr_rvalid  <= rvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    aw_full <= aw_full_next;
    w_full  <= w_full_next;
    ar_full <= ar_full_next;
  end

  always_ff @(posedge cfg_clk) begin
    if (csr_awvalid & csr_awready) aw_addr <= csr_awaddr;
    if (csr_wvalid & csr_wready) begin
      w_data <= csr_wdata[15:0];
      w_strb <= csr_wstrb[1:0];
    end
    if (csr_arvalid & csr_arready) ar_addr <= csr_araddr;
  end

  // registers
  assign clear_timeout  = write_now & (aw_addr == ADDR_STATUS) & w_strb[0] & w_data[0];
  assign clear_bad_slot = write_now & (aw_addr == ADDR_STATUS) & w_strb[0] & w_data[1];

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      irq_enable      <= 1'b1;
      threshold_cfg   <= THRESHOLD_RESET;
      status_timeout  <= 1'b0;
      status_bad_slot <= 1'b0;
      csr_irq         <= 1'b0;
    end else begin
      if (write_now & (aw_addr == ADDR_CTRL) & w_strb[0]) irq_enable <= w_data[0];
      if (write_now & (aw_addr == ADDR_SNOOP_THRESHOLD)) begin
        if (w_strb[0]) threshold_cfg[7:0]  <= w_data[7:0];
        if (w_strb[1]) threshold_cfg[15:8] <= w_data[15:8];
      end
      status_timeout  <= timeout_held | (status_timeout & ~clear_timeout);
      status_bad_slot <= bad_slot_held | (status_bad_slot & ~clear_bad_slot);
      csr_irq         <= irq_enable & status_timeout;
    end
  end

  // responses
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      csr_bresp <= RESP_OKAY;
      csr_rresp <= RESP_OKAY;
      csr_rdata <= 32'd0;
    end else begin
      if (write_now) csr_bresp <= write_listed ? RESP_OKAY : RESP_SLVERR;
      if (read_now) begin
        csr_rresp <= read_listed ? RESP_OKAY : RESP_SLVERR;
        csr_rdata <= read_value;
      end
    end
  end

endmodule
