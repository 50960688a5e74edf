module csa_clock_mux (
  input  logic clk_in,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic [1:0] mode_sync;
  logic       func_select;
  logic       test_select;

  always_ff @(posedge clk_in) begin
    mode_sync <= {mode_sync[0], test_mode};
  end

  // break-before-make on the falling edge of clk_in; test_clk is held low
  // around every change of test_mode, so test_select also changes while it is low
  always_ff @(negedge clk_in) begin
    func_select <= ~mode_sync[1] & ~test_select;
    test_select <=  mode_sync[1] & ~func_select;
  end

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_in),
    .A2 (func_select),
    .B1 (test_clk),
    .B2 (test_select),
    .Y  (clk_out)
  );

endmodule
