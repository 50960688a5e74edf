`timescale 1ns/1ps

module clock_monitor #(
  parameter real FUNC_PERIOD = 1.0,
  parameter real TEST_PERIOD = 10.0,
  parameter real LATENCY = 0.0
) (
  input logic out,
  input logic func_clk,
  input logic test_clk,
  input logic test_side
);

  // widths in whole picoseconds, the simulation's precision, so that the
  // rounding of real arithmetic fails nothing
  localparam int FUNC_HALF = int'(FUNC_PERIOD * 500.0);
  localparam int TEST_HALF = int'(TEST_PERIOD * 500.0);
  localparam real SOURCE_SLACK = 0.001;

  real func_rise = -1.0;
  real test_rise = -1.0;
  real out_rise = -100.0;
  real out_fall = -100.0;
  real first_func_rise;
  real last_func_rise;
  int  source;
  int  func_pulses;
  int  test_pulses;
  int  errors;
  int  narrow;
  int  shortfall = -1000000;
  real narrowest_pulse = 1.0e9;
  real narrowest_low = 1.0e9;
  real latency = 0.0;
  bit  from_func;
  bit  from_test;
  bit  armed;

  function automatic int picoseconds(real time_ns);
    return int'(time_ns * 1000.0);
  endfunction

  // a phase under half a period, and the largest amount by which any phase misses it
  function automatic bit short_of(real width, int half);
    if (half - picoseconds(width) > shortfall) shortfall = half - picoseconds(width);
    return picoseconds(width) < half;
  endfunction

  always @(posedge func_clk) func_rise = $realtime;
  always @(posedge test_clk) test_rise = $realtime;

  task automatic clear();
    func_pulses = 0;
    test_pulses = 0;
  endtask

  // every rise must follow a rise of one source clock within the latency of
  // the netlist; when both rose that recently, it is taken for the side that
  // the mode selects
  always @(posedge out) begin
    from_func = $realtime - func_rise <= LATENCY + SOURCE_SLACK;
    from_test = $realtime - test_rise <= LATENCY + SOURCE_SLACK;
    if (from_func && !(from_test && test_side)) begin
      source = 0;
      if ($realtime - func_rise > latency) latency = $realtime - func_rise;
      if (func_pulses == 0) first_func_rise = $realtime;
      last_func_rise = $realtime;
      func_pulses++;
    end else if (from_test) begin
      source = 1;
      test_pulses++;
    end else begin
      source = 2;
    end
    if (armed) begin
      if (source == 2) begin
        errors++;
        $display("%0.3f ns %m: rise without a source clock edge", $realtime);
      end
      if ($realtime - out_fall < narrowest_low) narrowest_low = $realtime - out_fall;
      if (short_of($realtime - out_fall, FUNC_HALF)) begin
        narrow++;
        $display("%0.3f ns %m: low phase of %0.3f ns", $realtime, $realtime - out_fall);
      end
    end
    out_rise = $realtime;
  end

  always @(negedge out) begin
    real width;
    width = $realtime - out_rise;
    if (armed) begin
      if (width < narrowest_pulse) narrowest_pulse = width;
      if (source == 0 && short_of(width, FUNC_HALF)) begin
        narrow++;
        $display("%0.3f ns %m: functional pulse of %0.3f ns", $realtime, width);
      end
      if (source == 1 && short_of(width, TEST_HALF)) begin
        narrow++;
        $display("%0.3f ns %m: test pulse of %0.3f ns", $realtime, width);
      end
    end
    out_fall = $realtime;
  end

endmodule

module occ_pulses_tb;

  parameter real FAST_PERIOD = 1.0;
  parameter real CFG_PERIOD = 2.0;
  parameter real LATENCY = 0.0;
  parameter real SETTLE = 0.0;
  localparam real TEST_PERIOD = 10.0;
  localparam int SHIFT_PULSES = 6;

  logic fast_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic fast_out;
  logic cfg_out;
  int   fast_edges;
  int   cfg_edges;
  int   failures;

  csa_occ dut (
    .clk_in    (fast_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (fast_out)
  );

  csa_clock_mux cfg_mux (
    .clk_in    (cfg_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_out)
  );

  clock_monitor #(.FUNC_PERIOD(FAST_PERIOD), .TEST_PERIOD(TEST_PERIOD), .LATENCY(LATENCY)) fast_monitor (
    .out (fast_out), .func_clk (fast_clk), .test_clk (test_clk), .test_side (test_mode & scan_en)
  );

  clock_monitor #(.FUNC_PERIOD(CFG_PERIOD), .TEST_PERIOD(TEST_PERIOD), .LATENCY(LATENCY)) cfg_monitor (
    .out (cfg_out), .func_clk (cfg_clk), .test_clk (test_clk), .test_side (test_mode)
  );

  always #(FAST_PERIOD / 2) fast_clk = ~fast_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  always @(posedge fast_clk) fast_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  task automatic expect_count(string phase, string name, int got, int want);
    if (got != want) begin
      failures++;
      $display("%0.3f ns %s: %s pulses %0d, expected %0d", $realtime, phase, name, got, want);
    end
  endtask

  task automatic clear_counts();
    fast_monitor.clear();
    cfg_monitor.clear();
  endtask

  // pulses are counted at their rise, so the window opens away from any rising edge
  task automatic functional_window(string phase);
    int fast_start;
    int cfg_start;
    #(20 * CFG_PERIOD);
    @(negedge fast_clk);
    #(FAST_PERIOD / 8);
    clear_counts();
    fast_start = fast_edges;
    cfg_start = cfg_edges;
    #(40 * CFG_PERIOD);
    expect_count(phase, "fast functional", fast_monitor.func_pulses, fast_edges - fast_start);
    expect_count(phase, "fast test", fast_monitor.test_pulses, 0);
    expect_count(phase, "cfg functional", cfg_monitor.func_pulses, cfg_edges - cfg_start);
    expect_count(phase, "cfg test", cfg_monitor.test_pulses, 0);
  endtask

  task automatic shift(string phase, real offset);
    clear_counts();
    #(offset);
    repeat (SHIFT_PULSES) begin
      test_clk = 1'b1;
      #(TEST_PERIOD / 2);
      test_clk = 1'b0;
      #(TEST_PERIOD / 2);
    end
    expect_count(phase, "fast test", fast_monitor.test_pulses, SHIFT_PULSES);
    expect_count(phase, "fast functional", fast_monitor.func_pulses, 0);
    expect_count(phase, "cfg test", cfg_monitor.test_pulses, SHIFT_PULSES);
    expect_count(phase, "cfg functional", cfg_monitor.func_pulses, 0);
  endtask

  // scan_en falls at the given fraction of a fast period after a rising edge
  task automatic capture(string phase, real fraction);
    clear_counts();
    @(posedge fast_clk);
    #(fraction * FAST_PERIOD);
    scan_en = 1'b0;
    #(10 * FAST_PERIOD + TEST_PERIOD);
    scan_en = 1'b1;
    #(TEST_PERIOD / 2);
    expect_count(phase, "fast functional", fast_monitor.func_pulses, 2);
    expect_count(phase, "fast test", fast_monitor.test_pulses, 0);
    if (fast_monitor.func_pulses == 2 &&
        (fast_monitor.last_func_rise - fast_monitor.first_func_rise > FAST_PERIOD + 0.001 ||
         fast_monitor.last_func_rise - fast_monitor.first_func_rise < FAST_PERIOD - 0.001)) begin
      failures++;
      $display("%0.3f ns %s: capture pulses %0.3f ns apart", $realtime, phase,
               fast_monitor.last_func_rise - fast_monitor.first_func_rise);
    end
    expect_count(phase, "cfg functional", cfg_monitor.func_pulses, 0);
    expect_count(phase, "cfg test", cfg_monitor.test_pulses, 0);
  endtask

  real fractions [7] = '{0.0, 0.13, 0.31, 0.5, 0.62, 0.77, 0.94};

  initial begin
    failures = 0;
    functional_window("functional");

    // into test mode, test_clk low
    #(0.237);
    test_mode = 1'b1;
    #(5 * TEST_PERIOD);
    scan_en = 1'b1;
    #(TEST_PERIOD);
    shift("first shift", 0.237);

    foreach (fractions[i]) begin
      capture($sformatf("capture %0d", i), fractions[i]);
      shift($sformatf("shift after capture %0d", i), 0.237 + 0.1 * i);
    end

    // back to functional mode
    test_mode = 1'b0;
    #(5 * TEST_PERIOD);
    scan_en = 1'b0;
    functional_window("functional again");

    failures += fast_monitor.errors + cfg_monitor.errors;
    $display("narrowest pulse %0.3f ns, low phase %0.3f ns, latency %0.3f ns (fast); %0.3f ns, %0.3f ns, %0.3f ns (cfg)",
             fast_monitor.narrowest_pulse, fast_monitor.narrowest_low, fast_monitor.latency,
             cfg_monitor.narrowest_pulse, cfg_monitor.narrowest_low, cfg_monitor.latency);
    $display("largest shortfall against half a period %0d ps (fast), %0d ps (cfg)",
             fast_monitor.shortfall, cfg_monitor.shortfall);
    if (failures == 0 && fast_monitor.narrow + cfg_monitor.narrow == 0)
      $display("OCC PASS fast period %0.3f ns, %0d captures", FAST_PERIOD, $size(fractions));
    else
      $display("OCC FAIL %0d errors, %0d pulses or low phases under half a period",
               failures, fast_monitor.narrow + cfg_monitor.narrow);
    $finish;
  end

  // a netlist starts with unknown selects, which may let pulses through
  // before they settle, so pulses are judged from SETTLE on
  initial begin
    #(SETTLE);
    fast_monitor.armed = 1'b1;
    cfg_monitor.armed = 1'b1;
  end

  initial begin
    #100000;
    $display("OCC FAIL watchdog");
    $finish;
  end

endmodule
