`timescale 1ns/1ps

module csr_tb;

  logic        link_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        link_rst = 1'b1;
  logic        cfg_rst = 1'b1;
  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_bvalid;
  logic        csr_bready = 1'b0;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [11:0] csr_araddr = '0;
  logic        csr_rvalid;
  logic        csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_irq;
  logic        lrx_flit = 1'b0;
  logic        ltx_flit = 1'b0;
  logic        snoop_local = 1'b0;
  logic        snoop_forwarded = 1'b0;
  logic        back_inval = 1'b0;
  logic        snoop_timeout = 1'b0;
  logic        bad_slot = 1'b0;
  logic        recovery = 1'b0;
  logic        emu_reset = 1'b0;
  logic [15:0] snoop_threshold;
  int          failures = 0;

  csa_csr dut (.*);

  // cfg_clk is link_clk divided by two, with aligned edges, both driven by
  // blocking assignments so that neither samples the other's updates
  always #0.5 link_clk = ~link_clk;
  initial begin
    #0.5;
    forever #1.0 cfg_clk = ~cfg_clk;
  end

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      failures++;
      $display("%0.1f ns %s: got %h, expected %h", $realtime, what, got, want);
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                       logic [1:0] response, int data_first = 0);
    @(posedge cfg_clk);
    if (data_first) begin
      csr_wvalid <= 1'b1;
      csr_wdata  <= data;
      csr_wstrb  <= strobe;
      @(posedge cfg_clk);
      while (!csr_wready) @(posedge cfg_clk);
      csr_wvalid  <= 1'b0;
      csr_awvalid <= 1'b1;
      csr_awaddr  <= address;
      @(posedge cfg_clk);
      while (!csr_awready) @(posedge cfg_clk);
      csr_awvalid <= 1'b0;
    end else begin
      csr_awvalid <= 1'b1;
      csr_awaddr  <= address;
      csr_wvalid  <= 1'b1;
      csr_wdata   <= data;
      csr_wstrb   <= strobe;
      fork
        begin
          @(posedge cfg_clk);
          while (!csr_awready) @(posedge cfg_clk);
          csr_awvalid <= 1'b0;
        end
        begin
          @(posedge cfg_clk);
          while (!csr_wready) @(posedge cfg_clk);
          csr_wvalid <= 1'b0;
        end
      join
    end
    csr_bready <= 1'b1;
    @(posedge cfg_clk);
    while (!csr_bvalid) @(posedge cfg_clk);
    check($sformatf("bresp %h", address), csr_bresp, response);
    csr_bready <= 1'b0;
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk);
    csr_arvalid <= 1'b1;
    csr_araddr  <= address;
    @(posedge cfg_clk);
    while (!csr_arready) @(posedge cfg_clk);
    csr_arvalid <= 1'b0;
    csr_rready  <= 1'b1;
    @(posedge cfg_clk);
    while (!csr_rvalid) @(posedge cfg_clk);
    data = csr_rdata;
    response = csr_rresp;
    csr_rready <= 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] want, logic [1:0] response = 2'd0);
    logic [31:0] data;
    logic [1:0]  got_response;
    read(address, data, got_response);
    check($sformatf("rresp %h", address), got_response, response);
    if (response == 2'd0) check($sformatf("read %h", address), data, want);
  endtask

  // one link-cycle pulse, after a rising link edge that is (phase 0) or is not
  // (phase 1) a cfg_clk edge
  task automatic pulse(int timeout, int phase);
    @(posedge cfg_clk);
    if (phase) @(posedge link_clk);
    if (timeout) snoop_timeout <= 1'b1;
    else bad_slot <= 1'b1;
    @(posedge link_clk);
    snoop_timeout <= 1'b0;
    bad_slot <= 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge cfg_clk);
    check("awready in reset", csr_awready, 0);
    check("arready in reset", csr_arready, 0);
    link_rst <= 1'b0;
    cfg_rst  <= 1'b0;
    repeat (3) @(posedge cfg_clk);

    // reset values and decode
    expect_read(12'h000, 32'h4353_4101);
    expect_read(12'h004, 32'h0000_0001);
    expect_read(12'h008, 32'h0000_0000);
    expect_read(12'h00C, 32'h0000_0F00);
    expect_read(12'h010, 32'h0);
    expect_read(12'h020, 32'h0);
    expect_read(12'h024, 32'h0, 2'd2);
    expect_read(12'h002, 32'h0, 2'd2);
    expect_read(12'hFFC, 32'h0, 2'd2);
    check("threshold out", snoop_threshold, 16'h0F00);

    // writes with strobes, in both orders
    write(12'h00C, 32'hDEAD_1234, 4'b0001, 2'd0);
    expect_read(12'h00C, 32'h0000_0F34);
    write(12'h00C, 32'hDEAD_5678, 4'b1110, 2'd0, 1);
    expect_read(12'h00C, 32'h0000_5634);
    repeat (2) @(posedge link_clk);
    check("threshold out", snoop_threshold, 16'h5634);
    write(12'h000, 32'hFFFF_FFFF, 4'b1111, 2'd0);
    expect_read(12'h000, 32'h4353_4101);
    write(12'h028, 32'h1, 4'b1111, 2'd2);
    write(12'h00E, 32'h1, 4'b1111, 2'd2, 1);
    expect_read(12'h00C, 32'h0000_5634);

    // status bits from pulses at both phases, W1C and irq
    for (int phase = 0; phase < 2; phase++) begin
      pulse(1, phase);
      repeat (3) @(posedge cfg_clk);
      expect_read(12'h008, 32'h1);
      check("irq set", csr_irq, 1);
      write(12'h008, 32'h2, 4'b0001, 2'd0);
      expect_read(12'h008, 32'h1);
      write(12'h008, 32'h1, 4'b0001, 2'd0);
      expect_read(12'h008, 32'h0);
      repeat (2) @(posedge cfg_clk);
      check("irq clear", csr_irq, 0);
      pulse(0, phase);
      repeat (3) @(posedge cfg_clk);
      expect_read(12'h008, 32'h2);
      check("irq on bad_slot", csr_irq, 0);
      write(12'h008, 32'h2, 4'b0010, 2'd0);
      expect_read(12'h008, 32'h2);
      write(12'h008, 32'h2, 4'b0001, 2'd0);
      expect_read(12'h008, 32'h0);
    end
    write(12'h004, 32'h0, 4'b0001, 2'd0);
    pulse(1, 1);
    repeat (3) @(posedge cfg_clk);
    check("irq disabled", csr_irq, 0);
    expect_read(12'h004, 32'h0);
    write(12'h004, 32'h1, 4'b0001, 2'd0);
    repeat (2) @(posedge cfg_clk);
    check("irq enabled", csr_irq, 1);
    write(12'h008, 32'h1, 4'b0001, 2'd0);

    // levels
    recovery <= 1'b1;
    repeat (3) @(posedge cfg_clk);
    expect_read(12'h008, 32'h4);
    emu_reset <= 1'b1;
    recovery  <= 1'b0;
    repeat (3) @(posedge cfg_clk);
    expect_read(12'h008, 32'h8);
    emu_reset <= 1'b0;

    // counters, with pulses on consecutive link cycles
    @(posedge link_clk);
    for (int cycle = 0; cycle < 40; cycle++) begin
      lrx_flit        <= (cycle % 8) == 0;
      ltx_flit        <= (cycle % 3) == 0;
      snoop_local     <= cycle < 7;
      snoop_forwarded <= cycle >= 30;
      back_inval      <= (cycle % 2) == 1;
      @(posedge link_clk);
    end
    {lrx_flit, ltx_flit, snoop_local, snoop_forwarded, back_inval} <= '0;
    repeat (4) @(posedge cfg_clk);
    expect_read(12'h010, 32'd5);
    expect_read(12'h014, 32'd14);
    expect_read(12'h018, 32'd7);
    expect_read(12'h01C, 32'd10);
    expect_read(12'h020, 32'd20);

    // cfg reset alone keeps the counters
    @(posedge cfg_clk);
    cfg_rst <= 1'b1;
    @(posedge cfg_clk);
    check("bvalid in reset", csr_bvalid, 0);
    repeat (3) @(posedge cfg_clk);
    cfg_rst <= 1'b0;
    repeat (2) @(posedge cfg_clk);
    expect_read(12'h00C, 32'h0000_0F00);
    expect_read(12'h010, 32'd5);

    // link reset alone clears them
    @(posedge link_clk);
    link_rst <= 1'b1;
    repeat (4) @(posedge link_clk);
    link_rst <= 1'b0;
    repeat (4) @(posedge link_clk);
    expect_read(12'h010, 32'd0);
    expect_read(12'h020, 32'd0);
    expect_read(12'h004, 32'h1);

    if (failures == 0) $display("CSR PASS");
    else $display("CSR FAIL %0d errors", failures);
    $finish;
  end

  initial begin
    #20000;
    $display("CSR FAIL watchdog");
    $finish;
  end

endmodule
