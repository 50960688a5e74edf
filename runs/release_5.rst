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

Sign-off, release_5
-------------------

The sign-off's pending list was settled before the sign-off started: once
the ECO stage had printed setup +3.8 ps, hold +3.3 ps and 2 slew pins, the
rows for slack and routing were taken out, since nothing would fail under
them, and the electrical row was kept (commit 7ec9eb0). The worktree was
moved to that commit at 21:47, while the final stage ran; 7ec9eb0 differs
from c7f4642 only in ``signoff/pending``, the README and two run records,
none of them an input of a flow stage, so no stage ran again; the stages
repeat figure for figure on the same inputs at a fixed thread count
(release_3 and release_4, and place_14 against this run). Release_5 is
therefore recorded as the run of commit 7ec9eb0.

``signoff run signoff/csa.toml -j 14 --record`` ran from 21:51 to 23:05
(4,413 s; the routing check 3,688 s of it, beside the own checks and the
views). Its verdict line::

  SIGNOFF OPEN csa (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks, with the time at which each ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 47 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 87 s
  PASS  design       14 of 14 items passed, 104 s
  PASS  bench        18 of 18 items passed, 132 s
  PASS  grid         7 of 7 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 216 s
  PASS  coverage     3 of 3 items passed, 217 s
  PASS  lvs          7 of 7 items passed, 510 s
  PASS  gatesim      24 of 24 items passed, 753 s
  PASS  drc          3 of 3 items passed, 873 s
  PASS  rtl          6 of 6 items passed, 875 s
  PASS  mutants      2 of 2 items passed, 970 s
  PASS  power        5 of 5 items passed, 1247 s
  PASS  crossings    13 of 13 items passed, 1700 s
  PASS  parasitics   3 of 3 items passed, 1736 s
  OPEN  electrical   13 of 19 items passed, 1736 s
  PASS  placement    4 of 4 items passed, 1743 s
  PASS  slack        72 of 72 items passed, 1745 s
  PASS  corners      14 of 14 items passed, 1746 s
  PASS  macros       11 of 11 items passed, 1790 s
  PASS  routing      6 of 6 items passed, 3688 s
  PASS  ir           2 of 2 items passed, 3733 s
  PASS  clocks       27 of 27 items passed, 4411 s
  PASS  exceptions   3 of 3 items passed, 4411 s
  PASS  constrained  26 of 26 items passed, 4412 s
  PASS  sdc          35 of 35 items passed, 4413 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable in a worktree outside the project's checkout,
where the locked limits are not beside it; the limits file in
``signoff/`` is the locked one unchanged.

The open check, as printed (reasons cut)::

  OPEN  electrical   13 of 19 items passed, 1736 s
        fail slew/func/SS: 2 pins over; worst u_emu_rx.beat_data[134]$_DFF_P_/D 0.3516 ns (at most 0.32), scan_out_2_buffer/A 0.3204 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst u_emu_rx.beat_data[134]$_DFF_P_/D 0.3294 ns (at most 0.32)
        (the same pins in shift and capture)

Both pins sit at the end of a long wire from one buffer. A timing
session on the final database (func, SS alone, the flow's extraction)
traced the first::

  erx_data_134_buffer8624 (BUFx4_ASAP7_75t_SL) at (159.57, 54.27) um, east edge
    -> u_emu_rx.beat_data[134]$_DFF_P_/D at (33.70, 11.07) um: one net of 49.1 fF
  scan_out_buffer_2 (BUFx2_ASAP7_75t_SL) at (18.52, 51.84) um
    -> scan_out_2_buffer/A at (110.48, 1.08) um

On the global route stage's own estimate (``5_1_grt.odb``, func, SS) the
first pin read 365.7 ps, over the limit at the end of that stage (the one
slew violation that it reported): the stage repairs slew before its hold
and setup repairs, and none after them. The second read 285.9 ps there,
inside the margin of 10%, and 320.4 ps on the extraction, 12% more.

Worst paths of every mode and corner, from the sign-off's timing reports
(``build/signoff/csa/timing/MODE/CORNER/{setup,hold}.rpt``)::

  mode     corner  check  slack      group     path
  func     SS      setup    +2.7 ps  emu_clk   erx_data[96] -> u_emu_rx.beat_data[96]
  func     SS      hold    +19.8 ps  emu_clk   u_emu_rx.owed_base[17] -> u_emu_rx.owed_base[8]
  func     TT      setup  +143.1 ps  emu_clk   erx_data[96] -> u_emu_rx.beat_data[96]
  func     TT      hold    +15.2 ps  emu_clk   u_emu_rx.owed_base[17] -> u_emu_rx.owed_base[8]
  func     FF      setup  +216.5 ps  emu_clk   etx_ready -> clock gate _208392__clone_1
  func     FF      hold     +3.3 ps  emu_clk   u_egress_lines.pop_bin[5] -> u_egress_lines.pop_bin[2]
  capture  SS      setup    +5.8 ps  link_clk  u_snoop_filter.u_responder.head_code[3] -> clock gate _208109_
  capture  SS      hold    +19.8 ps  emu_clk   u_emu_rx.owed_base[17] -> u_emu_rx.owed_base[8]
  capture  TT      setup  +163.1 ps  emu_clk   erx_data[96] -> u_emu_rx.beat_data[96]
  capture  TT      hold    +15.2 ps  emu_clk   u_emu_rx.owed_base[17] -> u_emu_rx.owed_base[8]
  capture  FF      setup  +229.7 ps  emu_clk   etx_ready -> clock gate _208392__clone_1
  capture  FF      hold     +3.3 ps  emu_clk   u_egress_lines.pop_bin[5] -> u_egress_lines.pop_bin[2]
  shift    SS      setup  +344.3 ps  link_clk  u_link_occ.mode_sync[1] -> u_link_occ.test_select
  shift    SS      hold     +5.9 ps  test_clk  scan_in[26] -> ltx_data[99]
  shift    TT      setup  +381.1 ps  link_clk  u_link_occ.mode_sync[1] -> u_link_occ.test_select
  shift    TT      hold     +7.8 ps  test_clk  scan_in[26] -> ltx_data[99]
  shift    FF      setup  +402.9 ps  link_clk  u_link_occ.mode_sync[1] -> u_link_occ.test_select
  shift    FF      hold     +3.3 ps  test_clk  u_egress_lines.pop_bin[5] -> u_egress_lines.pop_bin[2]

Other figures of the sign-off (``runs/signoff.csv`` and its report):
static IR drop 2.19% on VSS and 2.22% on VDD (at most 3%); power 134.6 mW
for the workload at SS (clock 21.2, registers 13.9, logic 17.6, macros
82.0 mW; leakage 4.5 mW); cell area 22,424 um2 and 149,765 placed cells,
68.5% of the core; 1,072,585 um of signal wire and 1,567,404 vias; 0
router markers; coverage 98.4% of lines and 97.7% of branches; mutants
90% (27 of 30) and 95% (19 of 20) in control.

From the start of ``make signoff`` to its end took 3 h 41 min (19:24 to
23:05), within the six hours that the requirements allow.

Exit reports and views, release_5
---------------------------------

The controllers' pulse table, ``scripts/occ_gate_sim.sh`` on the final
netlist with SDF delays from the extraction (each line also printed
``OCC PASS fast period 1.000 ns, 7 captures``)::

  controller  corner  narrowest pulse  low phase  latency  cfg_clk mux: pulse, low, latency
  u_link_occ  SS      0.505 ns         0.487 ns   0.077 ns 1.005, 0.995, 0.037 ns
  u_link_occ  FF      0.502 ns         0.495 ns   0.044 ns 1.001, 0.999, 0.022 ns
  u_emu_occ   SS      0.505 ns         0.487 ns   0.078 ns 1.005, 0.995, 0.037 ns
  u_emu_occ   FF      0.501 ns         0.496 ns   0.045 ns 1.001, 0.999, 0.022 ns

The RTL runs (``scripts/occ_sim.sh``) passed at 1.000, 4.000 and 1.370 ns.
The low phase between the two capture pulses at SS is 13 ps short of half
a period; the check judges the pulses, and that figure is given here as
read.

``make views`` wrote every view (``PASS views: build/views``): GDS, LEF,
Liberty at SS and FF, SPEF at both corners, the netlist and the SDC of the
three modes, and their timing summary (ps)::

  mode     corner      setup    setup tns  failing       hold     hold tns  failing   port setup    port hold
  func     slow         2.72         0.00        0      19.77         0.00        0         2.72        29.17
  func     fast       216.47         0.00        0       3.33         0.00        0       216.47        11.82
  shift    slow       344.27         0.00        0       5.86         0.00        0      4470.01         5.86
  shift    fast       402.93         0.00        0       3.33         0.00        0      4653.98         6.26
  capture  slow         5.81         0.00        0      19.77         0.00        0        28.27        24.51
  capture  fast       229.66         0.00        0       3.33         0.00        0       229.66        10.04

The views' figures equal the sign-off's (setup +2.7 ps at SS, hold +3.3 ps
at FF).
