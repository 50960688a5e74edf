set_units -time ps -capacitance fF

# link_clk
create_clock -name link_clk -period 1000 [get_ports link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# emu_clk
create_clock -name emu_clk -period 1000 [get_ports emu_clk]
set_clock_uncertainty -setup 30 [get_clocks emu_clk]
set_clock_uncertainty -hold 8 [get_clocks emu_clk]

# cfg_clk is link_clk divided by two in the same PLL with rising edges
# aligned, so it shares the time origin and its paths to link_clk are timed
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# functional mode: test_mode low
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan_en low
set_case_analysis 0 [get_ports scan_en]

# each controller's select registers settle on the functional clock while
# test_mode is low; held here, so that the gated branch is not timed as a
# second path of the same clock
set_case_analysis 1 [get_pins *.u_func_mux/A2]
# the test side of each controller is off in functional mode
set_case_analysis 0 [get_pins *.u_func_mux/B2]
# the register block's multiplexer selects cfg_clk while test_mode is low
set_case_analysis 1 [get_pins *.u_mux/A2]
# test_clk is off at the register block's multiplexer in functional mode
set_case_analysis 0 [get_pins *.u_mux/B2]

set estimated_latency 300
source [file join [file dirname [info script]] csa_common.sdc]

# west: link layer
neighbour_budget link_clk 400 {lrx_* ltx_*}

# east: emulator transport
neighbour_budget emu_clk 500 {erx_* etx_*}

# north: configuration
port_budget cfg_clk 900 {csr_*}

# resets are asserted asynchronously and released through synchronizers, so
# each counts from its own domain's clock and is bounded like a crossing
set_input_delay {*}[measure_once at_mean_arrival link_clk] 0 [get_ports link_rst_n]
set_input_delay {*}[measure_once at_mean_arrival emu_clk] 0 [get_ports emu_rst_n]
set_input_delay {*}[measure_once at_mean_arrival cfg_clk] 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {link_rst_n emu_rst_n cfg_rst_n}]
# asynchronous reset inputs have no hold check
set_false_path -hold -from [get_ports {link_rst_n emu_rst_n cfg_rst_n}]

# scan_en is low in functional mode, so no scan input is captured; they are held
# at zero rather than timed against a clock that does not run
set_case_analysis 0 [get_ports scan_in*]
# scan outputs are read only in shift mode; the bound keeps their paths constrained
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# scan outputs have no hold check in functional mode
set_false_path -hold -to [get_ports scan_out*]

# emu_clk comes from another source at 250 MHz to 1.0 GHz, and every path
# between it and link_clk or cfg_clk carries a Gray pointer or a static
# control through a synchronizer, or a FIFO word qualified by one; each is
# bounded at one fast period without clock latency
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {link_clk cfg_clk}] -to [get_clocks emu_clk]
# asynchronous crossing into emu_clk has no hold check
set_false_path -hold -from [get_clocks {link_clk cfg_clk}] -to [get_clocks emu_clk]
# asynchronous crossing out of emu_clk, bounded like the one into it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks emu_clk] -to [get_clocks {link_clk cfg_clk}]
# asynchronous crossing out of emu_clk has no hold check
set_false_path -hold -from [get_clocks emu_clk] -to [get_clocks {link_clk cfg_clk}]
