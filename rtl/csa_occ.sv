module csa_occ (
  input  logic clk_in,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic [1:0] mode_sync;
  logic [2:0] shift_sync;
  logic       capture_start;
  logic       first_pulse;
  logic       gate_enable;
  logic       func_select;
  logic       test_select;
  logic       gated_clk;
  logic       test_side_clk;

  // test mode and scan enable into the fast clock
  always_ff @(posedge clk_in) begin
    mode_sync  <= {mode_sync[0], test_mode};
    shift_sync <= {shift_sync[1:0], scan_en};
  end

  // two-cycle enable after the fall of scan_en
  assign capture_start = mode_sync[1] & shift_sync[2] & ~shift_sync[1];

  always_ff @(posedge clk_in) begin
    if (!mode_sync[1]) begin
      first_pulse <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      first_pulse <= capture_start;
      gate_enable <= capture_start | first_pulse;
    end
  end

  // the test enable is tied low, because with scan_en on it the gate opens at
  // each change of scan_en and passes pulses outside the capture
  ICGx2_ASAP7_75t_SL u_capture_gate (
    .CLK  (clk_in),
    .ENA  (gate_enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

  // shift or capture, switched by scan_en while test_clk is held low and the gate is closed
  AO22x2_ASAP7_75t_SL u_test_mux (
    .A1 (test_clk),
    .A2 (scan_en),
    .B1 (gated_clk),
    .B2 (~scan_en),
    .Y  (test_side_clk)
  );

  // break-before-make on the falling edge, so that each select changes while
  // its clock is low and the other select is already off
  always_ff @(negedge clk_in) begin
    func_select <= ~mode_sync[1] & ~test_select;
    test_select <=  mode_sync[1] & ~func_select;
  end

  AO22x2_ASAP7_75t_SL u_func_mux (
    .A1 (clk_in),
    .A2 (func_select),
    .B1 (test_side_clk),
    .B2 (test_select),
    .Y  (clk_out)
  );

endmodule
