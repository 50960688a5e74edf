Chain release_5: one make signoff of commit c7f4642
===================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean checkout of
commit c7f4642 (a detached worktree with an empty build folder), started
at 19:24 on 2026-12-22 on a newly booted machine (15 cores, 48 GB), with
no other run beside it. Against release_4 (commit 6bc6e13,
runs/release_3.rst) it adds the resize stage's buffer trees by location
on data nets of 200 loads and more (``flow/location_tree.tcl``,
runs/place_14.rst); the RTL is the freeze of 24a6bc0.

This record is written as the stages end.

Stages to global routing
------------------------

Times are the stages' own, as the chain's log prints them; the figures are
each stage's summary lines. The new machine runs the same stages in about
half of release_4's time (synthesis 162 s against 399 s).

==================  ========  =========  ===================================================
stage               release_5 release_4  result in release_5
==================  ========  =========  ===================================================
synthesis           162 s     399 s      149,726 cells after the global route stage
floorplan           33 s      116 s      scan-ready cells and taps 17,129.4 um2, 54.2%
grid                19 s      40 s       46,289 rail vias capped on M2
global placement    61 s      189 s      25,090 flops in 32 chains, longest 822 (limit 823)
resize              150 s     395 s      46 nets of 200 loads or more on 5,205 buffers
placement           365 s     919 s      setup +29.4 ps, hold +10.0 ps, 59.4%
clock tree          529 s     1,281 s    setup -9.32 ps, hold +4.80 ps
global route        2,165 s   3,642 s    setup +14.6 ps (TNS 0), hold +18.0 ps every mode
==================  ========  =========  ===================================================

The clock tree and global route stages repeat run place_14's figures
(runs/place_14.rst) to the figure: 2,228 hold buffers in the tree stage,
one slew miss on the estimate after global routing, 26,273 um2 of cell
area (68.5%). Capture setup read -3.4 ps before the global route stage's
last setup repair, which then reads func only; the ECO stage reads every
mode on the extraction.

Detailed route to the final database
------------------------------------

==================  ========  =========  ===================================================
stage               release_5 release_4  result in release_5
==================  ========  =========  ===================================================
detailed route      4,083 s   7,558 s    0 markers; 1,072,585 um of wire, 1,567,404 vias
extraction          79 s      149 s      parasitics of the routed database for the ECO stage
ECO stage           963 s     1,591 s    72 swaps; setup +3.8 ps, hold +3.3 ps; slew 22 to 2
final               78 s      128 s      final database and GDS
extraction          101 s     135 s      SPEF at SS and FF
==================  ========  =========  ===================================================

The final database was written at 21:49, 2 h 25 min after the start. The
router's passes, from ``build/flow/5_2_route.log``::

  pass   markers  elapsed    memory after pass
  0       35,282  00:15:08   31.8 GB (peak 33.9)
  1        4,269  00:21:15   32.4 GB (peak 37.1)
  2        2,918  00:15:34   31.6 GB
  3           38  00:07:31   31.0 GB
  4            9  00:00:27
  5            9  00:00:08
  6            0  00:01:29
  whole route      01:01:38  13 h 6 min of CPU, peak 37.1 GB

The ECO stage's own lines::

  eco: 72 threshold voltage swaps (15 for slew, 57 and 0 for setup in func and capture, 0, 0 and 0 for hold in func, capture and shift), no net routed again
  eco: setup wns -25.4 to 3.8 ps, hold wns 3.3 to 3.3 ps, slew violations 22 to 2
  eco: on the start's extraction, shift hold 3.3 to 3.3 ps
  eco: on the start's extraction, capture hold 3.3 ps before its swaps and setup 5.8 ps

Own checks, release_5
---------------------

Run by ``make signoff`` beside the sign-off on 3 threads, on the final
database and its extraction:

=====================  ======  ================================================================
check                  result  figures
=====================  ======  ================================================================
csr_sim                PASS    ``CSR PASS``
occ_sim (RTL)          PASS    7 captures at 1.000, 4.000 and 1.370 ns
xcheck                 PASS    16 outputs known 600 cycles after reset
scan_shift_sim         PASS    ``SCAN PASS 32 chains``
occ_gate_sim           PASS    both controllers and the cfg_clk mux, SDF at SS and FF, 7 captures
check_cells            FAIL    starting utilization 54.2% against 53 +/- 1%; SLVT 14,696 of
                               149,765 cells (9.8%, limit 28%); aspect 1.500
clock_report           FAIL    capture insertion 352.6 ps (link_clk) and 353.0 ps (emu_clk)
                               against 350 ps; everything else passes
=====================  ======  ================================================================

``scripts/clock_report.tcl`` at SS on the extraction (TT for clock pin
slew)::

  func link_clk     insertion 281.0 min, 300.6 mean, 324.2 max, skew 43.2 ps
  func emu_clk      insertion 273.3 min, 298.5 mean, 325.0 max, skew 51.8 ps
  func cfg_clk      insertion 304.9 min, 308.0 mean, 315.3 max, skew 10.4 ps
  capture link_clk  insertion 309.5 min, 329.1 mean, 352.6 max (u_egress_lines.g_macro[0] rclk)
  capture emu_clk   insertion 301.3 min, 326.5 mean, 353.0 max (u_ingress_lines.g_macro[0] rclk)
  func at TT        25,174 clock pins, 0 over 60 ps, worst 36.5 ps
  cfg_clk mean against link_clk mean 7.3 ps (limit 50 ps)

Capture insertion is 28.4 ps above func at every sink: in capture mode
the clock passes the controller's capture gate (``u_capture_gate``, an
ICGx2) ahead of its output mux. The latest sinks are, as in release_4,
line-buffer macros' read clocks, 23.5 and 26.5 ps above their domain's
mean; against release_4 (368.2 and 354.9 ps) the miss fell to 2.6 and
3.0 ps.
