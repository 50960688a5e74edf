set_units -time ps -capacitance fF

# test_clk through every controller
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# the controllers' own registers run on the raw fast clocks in every mode
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]
create_clock -name emu_clk -period 1000 [get_ports emu_clk]
set_clock_uncertainty -setup 30 [get_clocks emu_clk]
set_clock_uncertainty -hold 8 [get_clocks emu_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# shift mode: test_mode high
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan_en high, which also selects test_clk in each controller
set_case_analysis 1 [get_ports scan_en]

# each controller's select registers settle on the test side while
# test_mode is high
set_case_analysis 0 [get_pins *.u_func_mux/A2]
# the test side of each controller is on in shift mode
set_case_analysis 1 [get_pins *.u_func_mux/B2]
# the register block's multiplexer selects test_clk while test_mode is high
set_case_analysis 0 [get_pins *.u_mux/A2]
# test_clk is on at the register block's multiplexer in shift mode
set_case_analysis 1 [get_pins *.u_mux/B2]
# the functional clocks are closed at every multiplexer in shift mode; the
# arcs are cut as well, because the check for registers with several clocks
# ignores constants
set_disable_timing -from A1 -to Y [get_cells *.u_func_mux]
# the gated functional clock is closed at each test multiplexer while scan_en is high
set_disable_timing -from B1 -to Y [get_cells *.u_test_mux]
# cfg_clk is closed at the register block's multiplexer in shift mode
set_disable_timing -from A1 -to Y [get_cells *.u_mux]

set estimated_latency 340
source [file join [file dirname [info script]] csa_common.sdc]

# every data port from and to the tester
port_budget test_clk 5000 {lrx_* ltx_* erx_* etx_* csr_* scan_in* scan_out*}

# resets are asserted asynchronously and released through synchronizers, so
# each counts from its own domain's clock and is bounded like a crossing
set_input_delay {*}[measure_once at_mean_arrival test_clk] 0 [get_ports link_rst_n]
set_input_delay {*}[measure_once at_mean_arrival test_clk] 0 [get_ports emu_rst_n]
set_input_delay {*}[measure_once at_mean_arrival test_clk] 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {link_rst_n emu_rst_n cfg_rst_n}]
# asynchronous reset inputs have no hold check
set_false_path -hold -from [get_ports {link_rst_n emu_rst_n cfg_rst_n}]
