set_units -time ps -capacitance fF

# link_clk at speed through its controller's gate
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# emu_clk at speed through its controller's gate
create_clock -name emu_clk -period 1000 [get_ports emu_clk]
set_clock_uncertainty -setup 30 [get_clocks emu_clk]
set_clock_uncertainty -hold 8 [get_clocks emu_clk]

# test_clk clocks the register block, and is held low during the capture
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# the register block's multiplexer keeps its own select registers on
# cfg_clk, which is held during the capture
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# capture mode: test_mode high
set_case_analysis 1 [get_ports test_mode]
# scan_en is timed below, so the selects that its low level gives each
# controller's test multiplexer are set on the multiplexer: test_clk off
set_case_analysis 0 [get_pins *.u_test_mux/A2]
# and the gated clock on
set_case_analysis 1 [get_pins *.u_test_mux/B2]

# each controller's select registers settle on the test side while
# test_mode is high
set_case_analysis 0 [get_pins *.u_func_mux/A2]
# the test side of each controller is on in capture mode
set_case_analysis 1 [get_pins *.u_func_mux/B2]
# the register block's multiplexer selects test_clk while test_mode is high
set_case_analysis 0 [get_pins *.u_mux/A2]
# test_clk is on at the register block's multiplexer in capture mode
set_case_analysis 1 [get_pins *.u_mux/B2]
# scan_en low closes each controller's test_clk input; the arc is cut as
# well, because the check for registers with several clocks ignores constants
set_disable_timing -from A1 -to Y [get_cells *.u_test_mux]
# cfg_clk is closed at the register block's multiplexer, cut for the same check
set_disable_timing -from A1 -to Y [get_cells *.u_mux]

set estimated_latency 340
source [file join [file dirname [info script]] csa_common.sdc]

# west: link layer
neighbour_budget link_clk 400 {lrx_* ltx_*}

# east: emulator transport
neighbour_budget emu_clk 500 {erx_* etx_*}

# north: configuration, from the tester
port_budget test_clk 5000 {csr_*}

# resets are asserted asynchronously and released through synchronizers, so
# each counts from its own domain's clock and is bounded like a crossing
set_input_delay {*}[measure_once at_mean_arrival link_clk] 0 [get_ports link_rst_n]
set_input_delay {*}[measure_once at_mean_arrival emu_clk] 0 [get_ports emu_rst_n]
set_input_delay {*}[measure_once at_mean_arrival test_clk] 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {link_rst_n emu_rst_n cfg_rst_n}]
# asynchronous reset inputs have no hold check
set_false_path -hold -from [get_ports {link_rst_n emu_rst_n cfg_rst_n}]

# scan_en is low in capture mode, so no scan input is captured; they are held
# at zero rather than timed against a clock that does not run
set_case_analysis 0 [get_ports scan_in*]

# The fall of scan_en starts a capture, and each controller passes its launch
# pulse three fast periods after the first edge that takes the fall (the
# fourth rising edge, counting that one). By then every scan flop and
# functional clock gate must be back on its functional input, so the scan_en
# trees to the SE pins, which no other cell has, are bounded at one period,
# the longest bound that the limits allow. The delay counts from the test_clk
# edge, since a reference pin would add test_clk's own latency.
set_input_delay -clock test_clk 0 [get_ports scan_en]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins */SE]
# scan_en changes only while the fast clocks are stopped at the controllers' gates, so it has no hold check
set_false_path -hold -from [get_ports scan_en]
# scan outputs are read only in shift mode; the bound keeps their paths constrained
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# scan outputs have no hold check in capture mode
set_false_path -hold -to [get_ports scan_out*]

# emu_clk and link_clk come from different sources, and every path between
# them carries a Gray pointer or a static control through a synchronizer, or
# a FIFO word qualified by one; each is bounded at one fast period without
# clock latency
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks emu_clk]
# asynchronous crossing into emu_clk has no hold check
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks emu_clk]
# asynchronous crossing out of emu_clk, bounded like the one into it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks emu_clk] -to [get_clocks link_clk]
# asynchronous crossing out of emu_clk has no hold check
set_false_path -hold -from [get_clocks emu_clk] -to [get_clocks link_clk]

# test_clk comes from the tester and the register block it clocks is held
# during the capture, so its paths to and from the fast clocks are bounded
# like the other crossings
set_max_delay 1000 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks {link_clk emu_clk}]
# asynchronous crossing out of the register block has no hold check
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks {link_clk emu_clk}]
# asynchronous crossing into the register block, bounded like the one out of it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {link_clk emu_clk}] -to [get_clocks test_clk]
# asynchronous crossing into the register block has no hold check
set_false_path -hold -from [get_clocks {link_clk emu_clk}] -to [get_clocks test_clk]
