Chain release_7: one make signoff of commit 5fa7543
===================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 5fa7543 (a detached worktree with an empty build folder), started
at 03:38 on 2026-12-23 with the machine to itself. Against release_6 it
changes only the clock stage (runs/cts_trial_6.rst): each macro clock pin
is on a branch of its own, two buffers deep, fed from the branch point
nearest the macro, and every tap of more than 16 leaves is split by
location into parts with a buffer each. Its aim was the capture insertion
that release_6 missed in the project's clock report (355.7 and 354.1 ps
against 350 ps).

Stages
------

Times are the stages' own, as the chain's log prints them.

==================  =========  =========  ======================================================
stage               release_7  release_6  result in release_7
==================  =========  =========  ======================================================
synthesis           202 s      207 s      119,949 cells, as release_6
floorplan           46 s       48 s       54.2%
grid                21 s       22 s
global placement    83 s       115 s      32 chains, longest 822 (limit 823)
resize              185 s      226 s      46 nets on 5,205 buffers
placement           450 s      533 s      setup +29.4 ps, hold +10.0 ps, 59.4%, as release_6
clock tree          725 s      689 s      482 taps; setup -12.4 ps (TNS -80), hold +5.0 ps
global route        1,927 s    2,255 s    setup -1.7 ps (TNS -2), hold +18.0 ps, 0 slew, 68.6%
detailed route      4,272 s    3,784 s    0 markers
extraction          88 s       80 s
ECO stage           1,235 s    888 s      118 swaps; setup -22.3 to +4.9 ps, hold +2.2 ps, 0 slew
final               107 s      79 s
extraction          156 s      88 s
==================  =========  =========  ======================================================

The final database was written at 06:14, 2 h 36 min after the start, and
the sign-off started at once.

Clock stage
-----------

The clock stage's lines match cts_trial_7 (runs/cts_trial_6.rst) on the
same placement::

  cts: 482 taps, 31 branch points upsized for split taps
  cts: link_clk round 1, tap means 282.3 to 327.4 ps
  cts: emu_clk round 1, tap means 264.5 to 322.2 ps
  cts: 804 delay buffers ahead of taps
  cts: 83 delay buffers ahead of taps
  cts: late mean arrival link_clk 325.1 ps, cfg_clk 179.6 ps
  cts: late mean arrival cfg_clk 319.0 ps after 9 delay buffers

Setup after the clock stage's repair, -12.4 ps (TNS -80 ps), was 3.1 ps
worse than release_6's. The global route stage's repair then left one
clock gate enable 1.7 ps short of its aim (release_6 reached its margin of
15 ps everywhere)::

  global_route: setup wns -30.3 to -1.7 ps, tns -2 ps, hold wns -10.4 to 18.0 ps

The endpoint is ``_208109_/ENA``, the enable of a clock gate of the east
half, computed in the snoop filter's responder 100 um to the west: in a
timing session on the clock stage's database (func, SS, estimated
parasitics) its path starts at ``u_snoop_filter.u_responder.head_code[0]``,
whose scan flop (``SDFHx1``, the only drive of its kind) drives the root
of a 200-load buffer tree with 146 ps of clock-to-output and 221 ps of
slew, and runs through two such trees and 11 gates; the gate's clock
arrives 60 ps before the launching register's. The router's drift then
took the worst setup to -22.3 ps, and the ECO stage's 113 threshold
voltage swaps for setup brought it to +4.9 ps.

Own checks
----------

csr_sim, occ_sim (RTL), xcheck, occ_gate_sim, scan_shift_sim (``SCAN PASS
32 chains``) and the clock report passed. ``scripts/check_cells.tcl``
fails on the starting utilization alone::

  check_cells: starting utilization 54.2%, not 53%
  check_cells: build/flow/6_final.odb: slvt 14999 of 149262 cells (10.0%, limit 28.0%)
  check_cells: die 161.676 x 242.460 um (aspect 1.500), starting utilization 54.2%, placed utilization 68.6% without fill

The clock report, on the final database with its extraction at SS::

  clock_report: func link_clk behind u_link_occ.u_func_mux: 18093 clock pins (10 on macros), insertion 285.3 min, 300.5 mean, 319.6 max, skew 34.3 ps
  clock_report: func emu_clk behind u_emu_occ.u_func_mux: 6952 clock pins (8 on macros), insertion 269.7 min, 289.4 mean, 307.6 max, skew 37.9 ps
  clock_report: func cfg_clk behind u_cfg_clock_mux.u_mux: 107 clock pins (0 on macros), insertion 287.8 min, 290.5 mean, 297.8 max, skew 10.0 ps
  clock_report: capture link_clk behind u_link_occ.u_func_mux: 18093 clock pins (10 on macros), insertion 313.7 min, 328.9 mean, 348.0 max, skew 34.3 ps
  clock_report: capture link_clk earliest u_snoop_filter.release_line[31]$_DFF_P_/CLK 313.7 ps, latest u_link_tx.rsp_store[0][4]$_DFF_P_/CLK 348.0 ps
  clock_report: capture emu_clk behind u_emu_occ.u_func_mux: 6952 clock pins (8 on macros), insertion 297.7 min, 317.4 mean, 335.6 max, skew 37.9 ps
  clock_report: capture emu_clk earliest u_reset_ctrl.emu_rst_q$_DFFE_PP_/CLK 297.7 ps, latest ereq_wr_stored[68]$_DFF_P_/CLK 335.6 ps
  clock_report: func at TT, 25174 clock pins, 0 over 60 ps, worst u_csr.w_data[13]$_DFF_P_/CLK 36.1 ps
  PASS capture link_clk insertion 348.0 ps (limit 350 ps)
  PASS capture emu_clk insertion 335.6 ps (limit 350 ps)
  PASS func cfg_clk mean against link_clk mean 10.0 ps (limit 50 ps)
  PASS clock_report

==========================  ===========  ===========
final database, SS          release_6    release_7
==========================  ===========  ===========
func link_clk mean / max    300.3/327.3  300.5/319.6
func emu_clk mean / max     297.7/326.1  289.4/307.6
capture link_clk max        355.7        348.0
capture emu_clk max         354.1        335.6
skew link_clk / emu_clk     45.4/53.1    34.3/37.9
cfg_clk from link_clk mean  7.7          10.0
clock pin slew at TT        36.0         36.1
latest sink, link_clk       macro rclk   register
latest sink, emu_clk        macro rclk   register
==========================  ===========  ===========

No macro is the latest sink of its domain any more. The capture
insertion of link_clk meets the target by 2.0 ps only.

The controllers' pulse table, ``scripts/occ_gate_sim.sh`` on the final
netlist with SDF delays from the extraction (each line also printed
``OCC PASS fast period 1.000 ns, 7 captures``)::

  controller  corner  narrowest pulse  low phase  latency  cfg_clk mux: pulse, low, latency
  u_link_occ  SS      0.505 ns         0.487 ns   0.077 ns 1.004, 0.996, 0.038 ns
  u_link_occ  FF      0.502 ns         0.495 ns   0.044 ns 1.001, 0.999, 0.022 ns
  u_emu_occ   SS      0.505 ns         0.487 ns   0.079 ns 1.004, 0.996, 0.038 ns
  u_emu_occ   FF      0.501 ns         0.496 ns   0.045 ns 1.001, 0.999, 0.022 ns

The RTL runs (``scripts/occ_sim.sh``) passed at 1.000, 4.000 and 1.370 ns.
The low phase between the two capture pulses at SS is 13 ps short of half
a period; the check judges the pulses, and that figure is given here as
read.

Sign-off, release_7
-------------------

``signoff run signoff/csa.toml -j 14 --record`` on commit 5fa7543 ran from
06:33 to 07:56 on 2026-12-23 (5,022 s, beside the own checks and the
views). Its verdict line::

  SIGNOFF PASS csa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks, with the time at which each ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  size         2 of 2 items passed, 48 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 94 s
  PASS  design       14 of 14 items passed, 107 s
  PASS  bench        18 of 18 items passed, 144 s
  PASS  equiv        6 of 6 items passed, 244 s
  PASS  coverage     3 of 3 items passed, 256 s
  PASS  placement    4 of 4 items passed, 479 s
  PASS  lvs          7 of 7 items passed, 598 s
  PASS  grid         7 of 7 items passed, 658 s
  PASS  gatesim      24 of 24 items passed, 808 s
  PASS  rtl          6 of 6 items passed, 827 s
  PASS  drc          3 of 3 items passed, 910 s
  PASS  mutants      2 of 2 items passed, 1012 s
  PASS  crossings    13 of 13 items passed, 1087 s
  PASS  macros       11 of 11 items passed, 1163 s
  PASS  power        5 of 5 items passed, 1430 s
  PASS  ir           2 of 2 items passed, 1783 s
  PASS  parasitics   3 of 3 items passed, 2087 s
  PASS  electrical   19 of 19 items passed, 2087 s
  PASS  slack        72 of 72 items passed, 2097 s
  PASS  corners      14 of 14 items passed, 2097 s
  PASS  routing      6 of 6 items passed, 3629 s
  PASS  constrained  26 of 26 items passed, 5021 s
  PASS  clocks       27 of 27 items passed, 5021 s
  PASS  exceptions   3 of 3 items passed, 5021 s
  PASS  sdc          35 of 35 items passed, 5022 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable in a worktree outside the project's checkout;
the limits file in ``signoff/`` is the locked one unchanged. The mutants
check passed with four survivors, 30, 31, 34 and 99, the ones argued in
runs/bench_seeds.rst and runs/filter_rate.rst.

Worst setup and hold of every mode and corner, with their paths, from the
sign-off's slack check::

  func     SS  setup     7.1 ps  erx_data[155] to u_emu_rx.beat_data[155]$_DFF_P_/D
  func     SS  hold     16.6 ps  lrx_data[253] to u_link_rx.beat_data[253]$_DFF_P_/D
  func     TT  setup   143.7 ps  erx_data[190] to u_emu_rx.beat_data[190]$_DFF_P_/D
  func     TT  hold     10.4 ps  lrx_data[253] to u_link_rx.beat_data[253]$_DFF_P_/D
  func     FF  setup   206.7 ps  etx_ready to _208392__clone_0/ENA
  func     FF  hold      3.9 ps  lrx_data[253] to u_link_rx.beat_data[253]$_DFF_P_/D
  shift    SS  setup   344.3 ps  u_link_occ.mode_sync[1]$_DFF_P_/QN to u_link_occ.test_select$_DFF_N_/D
  shift    SS  hold     15.5 ps  lrx_data[253] to u_link_rx.beat_data[253]$_DFF_P_/D
  shift    TT  setup   381.2 ps  u_link_occ.mode_sync[1]$_DFF_P_/QN to u_link_occ.test_select$_DFF_N_/D
  shift    TT  hold      9.8 ps  lrx_data[253] to u_link_rx.beat_data[253]$_DFF_P_/D
  shift    FF  setup   402.9 ps  u_link_occ.mode_sync[1]$_DFF_P_/QN to u_link_occ.test_select$_DFF_N_/D
  shift    FF  hold      3.6 ps  lrx_data[253] to u_link_rx.beat_data[253]$_DFF_P_/D
  capture  SS  setup    10.8 ps  u_link_tx.ans_dec[0]$_SDFFE_PP0N_/QN to u_link_tx.wb_done_addr[10]$_DFF_P_/D
  capture  SS  hold     13.1 ps  lrx_data[253] to u_link_rx.beat_data[253]$_DFF_P_/D
  capture  TT  setup   163.0 ps  erx_data[190] to u_emu_rx.beat_data[190]$_DFF_P_/D
  capture  TT  hold      8.0 ps  lrx_data[253] to u_link_rx.beat_data[253]$_DFF_P_/D
  capture  FF  setup   222.0 ps  etx_ready to _208392__clone_0/ENA
  capture  FF  hold      2.7 ps  lrx_data[253] to u_link_rx.beat_data[253]$_DFF_P_/D

Electrical passed with no pin over a slew limit in any mode or corner. The
sign-off's figures: 149,262 placed cells, cell area 22,449 um2,
1,076,848 um of wire and 1,564,319 vias; 136.3 mW for the workload at SS
(clock 22.9, registers 13.9, logic 17.5, macros 82.0 mW; release_6
134.7 mW); static IR drop 2.25% on VSS and 2.22% on VDD; DRC on 85 of the
die's 425 windows with 82,870 markers in the 18 rules that stock blocks
break too, none judged.

From the start of ``make signoff`` to the end of its sign-off took 4 h 18
min (03:38 to 07:56).

Views
-----

``make views`` on the final database passed beside the sign-off (3 threads).
Its summary (``build/views/reports/summary.txt``)::

  mode     corner      setup    setup tns  failing       hold     hold tns  failing   port setup    port hold
  func     slow         7.13         0.00        0      16.63         0.00        0         7.13        16.63
  func     fast       206.72         0.00        0       3.93         0.00        0       206.72         3.93
  shift    slow       344.33         0.00        0      15.53         0.00        0      4482.80        15.53
  shift    fast       402.94         0.00        0       3.63         0.00        0      4657.05         3.63
  capture  slow        10.82         0.00        0      13.13         0.00        0        31.19        13.13
  capture  fast       222.03         0.00        0       2.70         0.00        0       222.03         2.70

The summary's figures are in ps. The routed metal of the final GDS is drawn in
doc/layout_routed.png (``make layout-gds-png``); the placed picture,
doc/layout.png, drawn again from release_7's placed database by ``make
layout-png``, came out the same file as before.
