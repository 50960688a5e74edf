Runs place_12, cts_8, grt_5, route_4 and eco_3: the chain of release_2
======================================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a fresh checkout with
an empty build folder, started at 21:43 on commit 5ffbfc5, the RTL frozen
at 24a6bc0. The checkout was moved three times while the chain ran, each
time to a commit that changed only files that no finished stage reads, so
every stage ran with the files of commit 2c2bdab:

==========  ==========================  =================================================
time        moved to                    why
==========  ==========================  =================================================
00:14       ed05e43 (flow/eco.tcl)      the ECO stage's detailed route needs more than
                                        43 GB (runs/eco_2.rst); during the detailed route
01:55       0d8a654 (flow/eco.tcl)      the ECO stage crashed in ``repair_timing``'s VT
                                        swap; ``make signoff`` was started again and went
                                        on from the ECO stage, every earlier stamp equal
02:02       2c2bdab (signoff/pending)   slack and electrical rows from the ECO stage's
                                        figures, ahead of the sign-off
==========  ==========================  =================================================

A ``make signoff`` of 2c2bdab from a clean checkout runs the same stages
with the same inputs. It has not been run in one piece.

Stage times
-----------

Besides the chain, the machine ran a placement trial on 2 threads and
timing sessions on 1 to 4 threads (``build/rel2.mon``), which the times
include.

=========================  ========  ==============================================
stage                      time      result
=========================  ========  ==============================================
synthesis                  362 s     119,949 cells, 5,613 SLVT (4.7%)
floorplan, grid            147 s     utilization 53.7% at the start, 54.2% with scan cells and taps
global placement, scan     176 s     32 chains, mean 784.1, longest 822 (limit 823)
resize                     357 s     no slew, capacitance or fanout violation
placement, timing repair   951 s     setup -760.4 to +29.5 ps, hold +10.0 ps, 122,369 cells with taps, SLVT 6.7%
clock tree                 1,485 s   setup -293.7 ps after the tree, -15.2 ps after repair (TNS -124 ps); hold +4.7 ps
global route and repair    2,477 s   setup -55.8 to -25.8 ps (TNS -445 ps), hold +10.0 ps in func, shift hold -99.9 to +10.0 ps, capture hold +8.6 to +10.0 ps
detailed route             8,190 s   0 markers, peak 35.5 GB
ECO, first start           840 s     crashed in repair_timing (runs/eco_2.rst); time read from file dates
ECO, second start          1,505 s   39 threshold voltage swaps, no net routed again
final                      130 s     fill and the final database
GDS                        38 s      merged with the cells' layouts
extraction                 125 s     SPEF at SS and FF for the own checks and views
=========================  ========  ==============================================

The chain wrote the final GDS at 02:23, 4 h 40 min after its start, about
15 min of it in the ECO stage's crashed first start and its restart.
Placement repaired to +29.5 ps (+28.9 ps in flow_f, a trial on this RTL),
but the clock stage ended at
-15.2 ps and the global route stage at -25.8 ps, against +1.4 and -8.9 ps
in release_1 on the RTL before the filter's issue rules.

Worst path after the global route stage
---------------------------------------

A timing session on the global route stage's database, with placement
estimates, reads -8.6 ps at the enables of four cloned clock gates
(``_208109_``, ``_208101__clone_0``, ``_208106_``, ``_208108_``) and at
``u_snoop_filter.u_responder.order_wr``. The paths start at the
responder's ``head_code[1]``, which selects the 128-bit header of one of 16
slots and the slot's ``reached`` flag. Its net reaches 1,866 loads through
278 buffers spread over 60 x 115 um of the filter, and on the worst path it
is a chain of 24 buffers, 385 ps, before the logic of ``send``::

  0.4  316.8 ^ u_snoop_filter.u_responder.head_code[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  69.1  385.9 v u_snoop_filter.u_responder.head_code[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  23.9  409.8 v load_slew5132/Y (BUFx6f_ASAP7_75t_SL)
  ... 22 more BUFx12f_ASAP7_75t_SL ...
  17.6  770.7 v wire4942/Y (BUFx12f_ASAP7_75t_SL)
  ...
   0.4 1210.9 ^ _208101__clone_0/ENA (ICGx4_ASAP7_75t_SL)
            -8.6   slack (VIOLATED)

The clock gate's clock arrives at 257.8 ps, 60 ps ahead of the registers,
and its setup time is 43.6 ps, so the enable has less of the period than a
register's input. A one-hot head select, loaded beside ``head_code`` from
the same next state, would bring each select bit to about 130 loads. That
change has passed the bench, coverage and mutants with the same figures in
a trial, but it is not in the RTL freeze, and its placement trial moved
the worst path elsewhere (+3.8 ps, from the register block's
``emu_reset_link`` into the packer), so it is not yet judged.

Detailed route (route_4)
------------------------

``flow/detail_route.tcl`` on 14 threads, 8,190 s for the stage and 2 h 4 min
in the router's passes, peak 35.5 GB::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

=============  ========  ============  ========  ===========  =============
pass           markers   elapsed       CPU use   release_1    elapsed
=============  ========  ============  ========  ===========  =============
pin access               10 min 25 s   12.7                   14 min 37 s
0              34,664    36 min 13 s   12.6      35,447       41 min 44 s
1              3,737     42 min 53 s   13.0      4,094        53 min 34 s
2              2,277     29 min 9 s    12.5      2,614        32 min 3 s
3              50        12 min 50 s   12.1      75           14 min 59 s
4 to 6         10, 4, 0  under 3 min             6, 3, 3, 0   3 min 25 s
=============  ========  ============  ========  ===========  =============

At 14 threads each pass took 0.80 to 0.87 of its time at 12, with the same
number of markers within 10%. The router's own work is 26 CPU hours for
122,000 cells and 468,000 pins, of which the first three passes take 23; it
is the largest stage and keeps the chain over six hours.

ECO stage (eco_3)
-----------------

The stage (runs/eco_2.rst) swaps threshold voltage variants only. Its
first start crashed in ``repair_timing -sequence vt_swap``; the second,
without that call::

  eco: 31 pins read from the slew report, 31 counted by the timer
  eco: 4 pins read from the slew report, 4 counted by the timer
  eco: func, 16 slew and 23 hold swaps, setup -16.5 ps, hold -4.9 ps, slew violations 3
  eco: capture, 0 hold swaps, hold -6.6 ps, setup -16.5 ps
  eco: shift, 0 hold swaps, hold -4.2 to -4.2 ps
  eco: setup wns -16.5 to -16.5 ps, hold wns -9.4 to -4.9 ps, slew violations 31 to 3

The remaining hold misses lie on paths with no slower variant left or with
under 30 ps of setup slack to give, and the 3 slew pins' drivers are
already SLVT. These figures are the flow's timer on the extraction, which
in release_1 agreed with the sign-off's to 0.01 ps in setup.

Own checks
----------

``make signoff`` runs the own checks beside the sign-off with 3 threads.
The cell check failed, which stopped the rest of them::

  check_cells: starting utilization 54.2%, not 53%
  check_cells: build/flow/6_final.odb: slvt 14954 of 130141 cells (11.5%, limit 28.0%)
  check_cells: die 161.676 x 242.460 um (aspect 1.500), starting utilization 54.2%, placed utilization 64.8% without fill
  check_cells: 1 faults

The check allows 1% about the plan's 53%. The outline is frozen, and the
scan-ready cells with taps have grown from 53.5% of the core in route_2 to
54.1% in release_1 and 54.2% here with the RTL's batches. The register and
controller simulations and the reset check had passed before it::

  PASS csr_sim
  OCC PASS fast period 1.000 ns, 7 captures      (narrowest pulse 0.500 ns)
  OCC PASS fast period 4.000 ns, 7 captures      (narrowest pulse 2.000 ns)
  OCC PASS fast period 1.370 ns, 7 captures      (narrowest pulse 0.685 ns)
  RESET_X PASS 16 outputs known in 600 cycles after reset

The checks that the failure stopped were run by hand on the same final
database, one after another with 3 threads, beside the sign-off:
``scripts/scan_sim.sh`` passed (``SCAN PASS 32 chains``, 507 s),
``scripts/occ_gate_sim.sh`` passed, and ``scripts/clock_report.tcl``
failed on capture insertion.

Exit report: clock controllers
------------------------------

``scripts/occ_sim.sh`` on the RTL and ``scripts/occ_gate_sim.sh`` on the
final netlist, each controller cut out with its SDF delays from the
extraction at SS and FF. Each run drives seven captures through shift,
capture and the return to shift, and checks exactly two full-width pulses
per capture and no pulse under half a period::

  occ_gate_sim: u_link_occ at slow
  narrowest pulse 0.505 ns, low phase 0.487 ns, latency 0.077 ns (fast); 1.004 ns, 0.996 ns, 0.038 ns (cfg)
  OCC PASS fast period 1.000 ns, 7 captures
  PASS occ_gate_sim (build/flow/6_final.odb)

==========  ==========  ========  ================  ==========  =========  ========
controller  view        period    narrowest pulse   low phase   latency    result
==========  ==========  ========  ================  ==========  =========  ========
both        RTL         1.000 ns  0.500 ns          0.500 ns    0          PASS
both        RTL         4.000 ns  2.000 ns          2.000 ns    0          PASS
both        RTL         1.370 ns  0.685 ns          0.685 ns    0          PASS
u_link_occ  netlist SS  1.000 ns  0.505 ns          0.487 ns    0.077 ns   PASS
u_link_occ  netlist FF  1.000 ns  0.502 ns          0.495 ns    0.044 ns   PASS
u_emu_occ   netlist SS  1.000 ns  0.504 ns          0.486 ns    0.078 ns   PASS
u_emu_occ   netlist FF  1.000 ns  0.502 ns          0.495 ns    0.044 ns   PASS
==========  ==========  ========  ================  ==========  =========  ========

The cfg_clk multiplexer beside each gives 1.004 and 0.996 ns phases at SS
and 1.001 and 0.999 ns at FF.

Exit report: insertion delay and skew
-------------------------------------

``scripts/clock_report.tcl`` on the final database with the extraction at
SS, controller included, for func and capture::

  clock_report: func link_clk behind u_link_occ.u_func_mux: 18093 clock pins (10 on macros), insertion 283.4 min, 302.0 mean, 340.3 max, skew 57.0 ps
  clock_report: func emu_clk behind u_emu_occ.u_func_mux: 6952 clock pins (8 on macros), insertion 272.0 min, 298.8 mean, 327.3 max, skew 55.2 ps
  clock_report: func cfg_clk behind u_cfg_clock_mux.u_mux: 107 clock pins (0 on macros), insertion 304.5 min, 307.7 mean, 314.1 max, skew 9.5 ps
  clock_report: capture link_clk behind u_link_occ.u_func_mux: 18093 clock pins (10 on macros), insertion 311.9 min, 330.5 mean, 368.8 max, skew 57.0 ps
  clock_report: capture link_clk latest u_egress_lines.g_macro[0].u_rf.u_macro/rclk 368.8 ps
  clock_report: capture emu_clk behind u_emu_occ.u_func_mux: 6952 clock pins (8 on macros), insertion 300.2 min, 327.0 mean, 355.5 max, skew 55.2 ps
  clock_report: capture emu_clk latest u_ingress_lines.g_macro[0].u_rf.u_macro/rclk 355.5 ps
  FAIL capture link_clk insertion 368.8 ps (limit 350 ps)
  FAIL capture emu_clk insertion 355.5 ps (limit 350 ps)
  PASS func cfg_clk mean against link_clk mean 5.7 ps (limit 50 ps)
  PASS func clock pin slew at TT, 0 pins over, 34.7 ps (limit 60 ps)

===================  =========  =========  =========  ==========  =========
clock, mode          earliest   mean       latest     limit       skew
===================  =========  =========  =========  ==========  =========
link_clk, func       283.4 ps   302.0 ps   340.3 ps   350 ps      57.0 ps
emu_clk, func        272.0 ps   298.8 ps   327.3 ps   350 ps      55.2 ps
link_clk, capture    311.9 ps   330.5 ps   **368.8**  350 ps      57.0 ps
emu_clk, capture     300.2 ps   327.0 ps   **355.5**  350 ps      55.2 ps
===================  =========  =========  =========  ==========  =========

The latest pins in both domains are read clocks of line-buffer macros.
Capture arrives 28.5 ps (link_clk) and 28.2 ps (emu_clk) later on the mean
than func, through the controller's test path, and misses 350 ps by 18.8
and 5.5 ps. How far the macros' pins sit above the latest register was not
measured.

Timing reports of the hand-off views
------------------------------------

``scripts/views.sh`` wrote every view from the final database (1,522 s with
3 threads, ``PASS views: build/views``), each corner in a session of its
own. Its summary (ps)::

  mode     corner      setup    setup tns  failing       hold     hold tns  failing   port setup    port hold
  func     slow       -16.49      -149.10       21       8.74         0.00        0         0.98        26.26
  func     fast       198.05         0.00        0      -5.12        -7.30        2       198.05        -5.12
  shift    slow       344.23         0.00        0       8.74         0.00        0      4509.69        10.54
  shift    fast       402.87         0.00        0      -4.36        -6.54        2      4665.42        -4.36
  capture  slow       -16.49      -149.10       21       8.74         0.00        0        23.54        22.27
  capture  fast       212.99         0.00        0      -6.96        -9.13        2       212.99        -6.96

The worst path of each mode and corner, from ``reports/<mode>_<corner>.rpt``:

=============  ========  ========================================================  ==========================================================
mode, corner   slack     startpoint                                                endpoint
=============  ========  ========================================================  ==========================================================
func, SS       -16.49    ``u_snoop_filter.u_responder.head_code[1]`` (setup)       clock gate ``_208109_``, clock gating check on link_clk
capture, SS    -16.49    ``u_snoop_filter.u_responder.head_code[1]`` (setup)       clock gate ``_208109_``
shift, SS      +8.74     ``u_ersp_queue.lane_mem[665]`` (hold)                     ``u_ersp_queue.lane_mem[933]``
func, FF       -5.12     input ``lrx_data[252]`` (hold)                            ``u_link_rx.beat_data[252]``
capture, FF    -6.96     input ``lrx_data[252]`` (hold)                            ``u_link_rx.beat_data[252]``
shift, FF      -4.36     input ``lrx_data[252]`` (hold)                            ``u_link_rx.beat_data[252]``
=============  ========  ========================================================  ==========================================================

The worst hold miss at FF in each mode is the input ``lrx_data[252]``,
whose budget assumes the neighbour's registers at the latency that the plan
scales to FF (Plan of the coherent-link speed adapter, Budgets). The other
miss in func and capture is ``ereq_wr_stored[205]`` to
``ereq_wr_stored[339]`` at -2.17 ps. The reports list the worst path of
each group, so the second of the two failing endpoints in shift is not
shown. Every setup miss is behind the responder's head select.

Sign-off
--------

``signoff run signoff/csa.toml -j 14 --record`` ran from 02:25 to 04:52 on
the final GDS, beside the own checks (2 h 27 min; its longest checks were
routing, 8,739 s, and the clocks and constraint audits, about 6,920 s)::

  SIGNOFF FAIL csa (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======================  ==========================================================================
check                   release_2
======================  ==========================================================================
slack (open)            setup -16.489 ps at SS in func and capture (21 endpoints, head_code[1] to
                        clock gate _208109_); hold -5.124, -4.361 and -6.960 ps at FF in func,
                        shift and capture (2 endpoints each, worst lrx_data[252])
electrical (open)       3 pins over 320 ps at SS, worst u_emu_rx.beat_data[157]/D 340.4 ps
routing (failed)        16,482 Min Area on M2, 10,498 Corner Spacing on M3, 3,132 on M4 and
                        4,001 more on M2 to M6
drc (failed)            29,149 V1.M2.EN.2, 1,202 M3.S.6, 155 M2.S.6, 11 M3.S.2, 11 V1.S.3, 2 M4.S.2;
                        29 database wires missing from the GDS
lvs (failed)            the same 29 wires missing from the GDS
ir                      2.27% VSS, 2.40% VDD (limit 3%)
power                   133.9 mW, workload, func, SS
clocks                  pass (port skew 14.3 ps link_clk, 17.7 ps emu_clk at SS; clock slew
                        34.7 ps at TT)
goals                   pass (ingress and egress 8, filter 0.991, miss latency 17, die 39,200 um2)
record                  17 figures written to runs/signoff.csv
======================  ==========================================================================

The checks of the RTL, bench, coverage, mutants, gate simulation,
equivalence, crossings, placement, macros, grid and constraints passed.

Routing, DRC and LVS fail on route-level geometry that the detailed route
did not report: it ended at 0 markers, and route_3's database, which went
from the detailed route to the final stage without the ECO stage, passed
all three. The markers are of the kinds that missing M2 patches and via
enclosures give (Min Area, V1 enclosure by M2, corner spacing). Release_2's
database passed through the ECO stage, which extracts parasitics from the
routed database and later saves it, so that stage is the first suspect.
This is not yet shown: a check of the left strip with the router's checker
on ``5_2_route.odb`` and on ``5_3_eco.odb`` was started at 04:31 and had
not finished when this record was written.

What was not run
----------------

``make signoff`` of 2c2bdab in one piece from a clean checkout; the own
checks after the cell check inside ``make`` (they ran by hand); the clock
arrivals at TT and FF; any check of the ECO stage's save on its own.
