kind = "block"
kit = "asap7"

# twice the first estimate of 50,000 placed cells; the size check holds
# the synthesised count to 1.5 times this setting
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.0

# link_clk and emu_clk at speed in functional and capture modes
[[timing.clock]]
name = ["link_clk", "emu_clk"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# cfg_clk is held in capture
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# west: link layer
[[timing.port]]
name = ["lrx_*", "ltx_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# east: emulator transport
[[timing.port]]
name = ["erx_*", "etx_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# north: configuration
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# south: scan and clock controller pins
[[timing.port]]
name = ["scan_*", "test_*", "occ_*"]
modes = ["func", "shift", "capture"]
optional = true
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port in the test modes, against test_clk
[[timing.port]]
name = ["lrx_*", "ltx_*", "erx_*", "etx_*", "csr_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# power and drop at the slow corner, as the targets are stated
[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_256x64 = 4.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput and latency, from FIGURE lines of the bench
[[goal]]
figure = "bench_ingress_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_egress_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_filter_cycles_per_op"
max = 1.0

[[goal]]
figure = "bench_max_snoop_miss_latency_cycles"
max = 24

# frozen outline at the final RTL freeze (24a6bc0): 53% starting
# utilization of the core for 20,781 um2 of scan-ready cells, taps and
# macros, aspect 1.5, 1.08 um pin margin, about 163.5 x 245.2 um, with
# one row and one site of rounding
[[goal]]
figure = "die_area_um2"
max = 40120.0
