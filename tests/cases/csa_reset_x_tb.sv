`timescale 1ns/1ps

module csa_reset_x_tb;

  localparam real LINK_PERIOD = 1.0;
  localparam real EMU_PERIOD = 1.7;
  localparam int  RESET_CYCLES = 40;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  CHECK_CYCLES = 600;

  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b1;
  logic         lrx_valid;
  wire          lrx_ready;
  logic [255:0] lrx_data;
  logic [5:0]   lrx_slot;
  logic         lrx_first;
  wire  [7:0]   lrx_crd;
  wire          ltx_valid;
  logic         ltx_ready;
  wire  [255:0] ltx_data;
  wire  [5:0]   ltx_slot;
  wire          ltx_first;
  logic [7:0]   ltx_crd;

  logic         emu_clk = 1'b0;
  logic         emu_rst_n = 1'b1;
  logic         erx_valid;
  wire          erx_ready;
  logic [255:0] erx_data;
  logic [5:0]   erx_slot;
  wire  [7:0]   erx_crd;
  wire          etx_valid;
  logic         etx_ready;
  wire  [255:0] etx_data;
  wire  [5:0]   etx_slot;
  logic [7:0]   etx_crd;

  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         csr_awvalid;
  wire          csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  wire          csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  wire          csr_bvalid;
  logic         csr_bready;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid;
  wire          csr_arready;
  logic [11:0]  csr_araddr;
  wire          csr_rvalid;
  logic         csr_rready;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  wire          csr_irq;

  logic         test_clk = 1'b0;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;

  csa dut (.*);

  // cfg_clk is link_clk divided by two, with aligned edges
  always #(LINK_PERIOD / 2) link_clk = ~link_clk;
  initial begin
    #(LINK_PERIOD / 2);
    forever #(LINK_PERIOD) cfg_clk = ~cfg_clk;
  end
  always #(EMU_PERIOD / 2) emu_clk = ~emu_clk;
  always #5 test_clk = ~test_clk;

  // control outputs
  localparam int OUTPUTS = 16;
  string names [OUTPUTS] = '{"lrx_ready", "lrx_crd", "ltx_valid", "ltx_first", "erx_ready", "erx_crd",
                             "etx_valid", "csr_awready", "csr_wready", "csr_bvalid", "csr_bresp",
                             "csr_arready", "csr_rvalid", "csr_rresp", "csr_irq", "scan_out"};
  wire [OUTPUTS-1:0] unknown = {
    $isunknown(scan_out), $isunknown(csr_irq), $isunknown(csr_rresp), $isunknown(csr_rvalid),
    $isunknown(csr_arready), $isunknown(csr_bresp), $isunknown(csr_bvalid), $isunknown(csr_wready),
    $isunknown(csr_awready), $isunknown(etx_valid), $isunknown(erx_crd), $isunknown(erx_ready),
    $isunknown(ltx_first), $isunknown(ltx_valid), $isunknown(lrx_crd), $isunknown(lrx_ready)
  };
  wire [8:0] handshake = {
    lrx_ready, ltx_valid, erx_ready, etx_valid,
    csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid
  };

  int  unknown_cycles [OUTPUTS];
  int  busy_in_reset;
  int  checked;
  bit  checking;
  bit  in_reset;
  int  failures;

  always @(posedge link_clk) begin
    if (checking) begin
      checked++;
      for (int index = 0; index < OUTPUTS; index++)
        if (unknown[index]) unknown_cycles[index]++;
    end
    if (in_reset && handshake !== '0) begin
      if (busy_in_reset < 5)
        $display("%0.1f ns: valid or ready not low in reset: %b", $realtime, handshake);
      busy_in_reset++;
    end
  end

  initial begin
    lrx_valid = 1'b0;
    lrx_data = '0;
    lrx_slot = '0;
    lrx_first = 1'b0;
    ltx_ready = 1'b0;
    ltx_crd = '0;
    erx_valid = 1'b0;
    erx_data = '0;
    erx_slot = '0;
    etx_ready = 1'b0;
    etx_crd = '0;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (unknown_cycles[index]) unknown_cycles[index] = 0;
    busy_in_reset = 0;
    checked = 0;
    checking = 1'b0;
    in_reset = 1'b0;

    // every register starts unknown, then all three resets are asserted
    #(3.3 * LINK_PERIOD);
    link_rst_n = 1'b0;
    emu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(LINK_PERIOD);
    in_reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge link_clk);
    in_reset = 1'b0;
    #(0.3 * LINK_PERIOD);
    link_rst_n = 1'b1;
    emu_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge emu_clk);
    repeat (SETTLE_CYCLES) @(posedge link_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge link_clk);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("%s unknown in %0d of %0d cycles after reset", names[index], unknown_cycles[index], checked);
        failures++;
      end
    end
    if (failures == 0 && busy_in_reset == 0 && checked > 0)
      $display("RESET_X PASS %0d outputs known in %0d cycles after reset", OUTPUTS, checked);
    else
      $display("RESET_X FAIL %0d outputs unknown after reset, %0d reset cycles with valid or ready high",
               failures, busy_in_reset);
    $finish;
  end

  initial begin
    #20000;
    $display("RESET_X FAIL watchdog");
    $finish;
  end

endmodule
