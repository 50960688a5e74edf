module scan_top (
  input  logic        link_clk,
  input  logic        emu_clk,
  input  logic        cfg_clk,
  input  logic        test_clk,
  input  logic        link_rst_n,
  input  logic        emu_rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  input  logic [15:0] link_in,
  input  logic [15:0] emu_in,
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
  output logic [15:0] link_out,
  output logic [15:0] emu_out
);
  logic lclk, eclk, cclk, link_rst, emu_rst, cfg_rst, gclk;
  logic [127:0] link_regs, emu_regs;
  logic [15:0] emu_seen, thr;
  logic [3:0] ev;
  csa_occ u_link_occ (.clk_in(link_clk), .test_clk, .test_mode, .scan_en, .clk_out(lclk));
  csa_occ u_emu_occ (.clk_in(emu_clk), .test_clk, .test_mode, .scan_en, .clk_out(eclk));
  csa_clock_mux u_cfg_clock_mux (.clk_in(cfg_clk), .test_clk, .test_mode, .clk_out(cclk));
  csa_reset_sync u_link_rs (.clk(lclk), .rst_n(link_rst_n), .rst(link_rst));
  csa_reset_sync u_emu_rs (.clk(eclk), .rst_n(emu_rst_n), .rst(emu_rst));
  csa_reset_sync u_cfg_rs (.clk(cclk), .rst_n(cfg_rst_n), .rst(cfg_rst));
  csa_clock_gate u_gate (.clk(lclk), .en(link_in[0]), .test_en(scan_en), .gclk(gclk));
  csa_sync #(.WIDTH(16)) u_emu_to_link (.clk(lclk), .d(emu_regs[15:0]), .q(emu_seen));
  always_ff @(posedge lclk) if (link_rst) link_regs <= '0; else link_regs <= {link_regs[126:0] ^ {8{emu_seen}}, ^link_in};
  always_ff @(posedge gclk) ev <= link_regs[3:0];
  always_ff @(posedge eclk) if (emu_rst) emu_regs <= '0; else emu_regs <= {emu_regs[126:0] ^ {8{emu_in}}, ^emu_regs[127:120]};
  assign link_out = link_regs[127:112] ^ thr;
  assign emu_out = emu_regs[127:112];
  assign scan_out = '0;
  csa_csr u_csr (.cfg_clk(cclk), .cfg_rst, .link_clk(lclk), .link_rst,
    .csr_awvalid, .csr_awready, .csr_awaddr, .csr_wvalid, .csr_wready, .csr_wdata, .csr_wstrb,
    .csr_bvalid, .csr_bready, .csr_bresp, .csr_arvalid, .csr_arready, .csr_araddr, .csr_rvalid,
    .csr_rready, .csr_rdata, .csr_rresp, .csr_irq,
    .lrx_flit(ev[0]), .ltx_flit(ev[1]), .snoop_local(ev[2]), .snoop_forwarded(ev[3]), .back_inval(link_regs[9]),
    .snoop_timeout(link_regs[10]), .bad_slot(link_regs[11]), .recovery(link_regs[12]), .emu_reset(link_regs[13]),
    .snoop_threshold(thr));
endmodule
