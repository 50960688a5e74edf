Runs place_11, cts_7, grt_4 and route_3: the chain of release_1
================================================================

``make signoff THREADS=12`` in ``build/flow``, started at 14:08 on commit
321620f, on a new machine with an empty build folder, so every stage ran.
The RTL is that of 85c921a (the packer's beat decision through one-hot
heads, runs/rtl_txpath.rst); the flow is that of 321620f, with the grid of
09a4624, the clock and scan_en distribution of 705fd36, the mode repairs of
f557e1e and the placement and clock-stage margins of cbf53ca and dc5e0e3.
The RTL changes that landed while the chain ran (rtl_batch_2) are not in it.

Stage times
-----------

The machine ran other work beside the chain, at a load of 7 to 16 on 15
cores (``build/release_1.mon``), which the times include.

=========================  ========  ==============================================
stage                      time      result
=========================  ========  ==============================================
synthesis                  400 s     120,446 cells, 5,562 SLVT (4.6%)
floorplan, grid            148 s     utilization 53.6% at the start, 54.1% with scan cells and taps
global placement, scan     187 s     32 chains, mean 784.0, longest 822 (limit 823)
resize                     379 s     no slew, capacitance or fanout violation
placement, timing repair   667 s     setup -535.7 to +29.7 ps, hold +9.5 ps, 121,854 cells with taps, SLVT 6.1%
clock tree                 1,367 s   setup -250.0 ps after the tree, +1.42 ps after repair; hold +4.23 ps
global route and repair    5,717 s   setup -51.9 to -8.9 ps (TNS -32 ps), hold +10.0 ps in func, shift hold -96.3 to +9.0 ps
=========================  ========  ==============================================

Placement and the clock stage repeat the placement of rtl_txpath exactly
(+29.7 ps, 121,854 cells) at another thread count. The clock stage took
1,367 s against 2,002 s for cts_5.

The global route stage's own steps (``report_step``, time since the stage
began):

=========================  ==========  ===============================================
step                       ends at     what it changed
=========================  ==========  ===============================================
global route               527 s       one gcell one track over its horizontal capacity
repair design              1,100 s     8 slew violations, 14 buffers
setup repair               1,388 s     -51.3 to -12.6 ps, 216 endpoints, 60 buffers, 191 cells resized
hold repair, func          3,672 s     3,329 endpoints under the 10 ps margin
hold repair, shift         4,916 s     -96.3 to +9.0 ps
hold repair, capture       5,262 s     +9.6 to +10.0 ps
setup repair after hold    5,612 s     capture -42.6 ps before it, func -8.9 ps after it
=========================  ==========  ===============================================

Hold repair is 63% of the stage. A profile of the stage's first steps on a
copy of the clock stage's database (4 threads) showed each read of the
functional constraints taking 141 to 173 s, because every port budget
measures the latency of all 25,089 registers through the sign-off's SDC
library; the stage reads constraints six times.

Detailed route (route_3)
------------------------

``flow/detail_route.tcl`` ran on the global route stage's database with 12
threads and ended clean after 9,771 s for the stage, 2 h 26 min of it in
the router's passes, at a peak of 34.3 GB::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

=============  ===========  ===========  ========  ===========  ===========
pass           route_3      elapsed      CPU use   route_2      elapsed
=============  ===========  ===========  ========  ===========  ===========
pin access                  14 min 37 s  10.7                   13 min 26 s
0              35,447       41 min 44 s  10.9      30,231       36 min 43 s
1              4,094        53 min 34 s  10.9      2,522        46 min 18 s
2              2,614        32 min 3 s   11.2      1,337        20 min 25 s
3              75           14 min 59 s  11.1      12           7 min 9 s
4 to 7         6, 3, 3, 0   3 min 25 s             4, 4, 0      under 3 min
=============  ===========  ===========  ========  ===========  ===========

CPU use is the router's CPU time over its elapsed time. It stays near 11
of the 12 threads in every pass, so the passes were not waiting on other
work of the machine, and their length is the router's own. Pass 1 took
longer than pass 0 although it started from 4,094 markers, which fits a
router that reworks every clip of the die in its first passes (read from
the times, not from the router's source). With 130,011 placed cells, 1.45
million vias at the end (1.36 million in route_2) and 1,003,815 um of wire
(980,068), passes 0 to 2 cost 2 h 7 min together.
Iteration 0's markers were mostly on M2 (8,943 end-of-line keep-out, 6,718
recheck, 1,534 shorts) and M3 (4,044 recheck, 2,784 spacing), where the
pins' access vias (390,000 from M1, 810,000 from M2) crowd. The router's
pass time was not changed in this chain; the DRT share of the chain is its
largest single cost, beside the global route stage's hold repair.

ECO stage, stopped
------------------

The ECO stage read the extraction of route_3 (121 s) and repaired on it.
Setup at SS had one endpoint under the repair's margin, mended by one
resize (the repair's own table reads 2.582 and then 6.446 ps at
``isnp_wr_data[11]``), functional hold 149 buffers for 135 endpoints (worst
-9.9 ps at ``etx_data[200]``, an output whose hold the flow reads with the
slow corner's port offset, runs/mode_repair.rst), and the test modes 19
more for 16 endpoints (worst -3.7 ps at ``u_snoop_filter.request_msg[3][102]``),
after which no mode had a setup or hold miss in the flow's view. It changed
381 nets, all with guides, in 2,603 s. Reading the start extraction printed
over 1,000 STA-1651 warnings (a register ``not connected to net`` named in
the SPEF), which were not looked into.

The stage was stopped at 20:08, as its detailed route began: with the
sign-off below running beside it, the router's expected 30 GB would not
have fitted in the machine's 48 GB, and the chain could not have reached
its own sign-off before the end of the working session. The final stage,
the own checks, the views and the chain's sign-off did not run.

The final stage's script was run by hand on a copy of the detailed route's
database (fill 136 s, GDS 38 s, extraction 125 s), for the routed picture
and for a sign-off of route_3 ahead of the ECO stage.

Sign-off of the routed database, first lines
--------------------------------------------

``signoff run signoff/csa.toml -D flow=build/side_flow -j 10``, on the final
stage's fill and GDS of route_3's database (before the ECO stage), from a
checkout of commit 6b13d15, whose RTL is the chain's. Its first results::

  PASS  lvs          7 of 7 items passed, 832 s
  PASS  gatesim      24 of 24 items passed, 1234 s
  FAIL  crossings    10 of 13 items passed, 564 s
        fail unlisted/func: 4288 crossings with no [[crossing]] entry: ereq_wr_stored[9] (emu_clk) to u_snoop_filter.request_msg[3][9] (link_clk)
  FAIL  drc          3 of 4 items passed, 1696 s
        fail pending/*: nothing fails under the pending row csa:drc: remove the row

The deck found no marker beyond the classes that stock blocks break, so
the grid's M2 end-caps (09a4624) hold on a full route, and the row
``csa:drc`` is removed. The crossings are the egress request queue's words,
which synthesis names after the top-level net ``ereq_wr_stored`` since
db3d19c exports them to the emulator receiver, so the header queues' entry
did not match them. With that name in the entry, ``--only crossings`` on
the same database passes (13 of 13 items, 407 s).

IR drop passes on route_3 with the grid of 09a4624 (M5 straps every
2.7 um)::

  FAIL  ir           2 of 3 items passed, 4764 s
        fail pending/*: nothing fails under the pending row csa:ir: remove the row
        note: static, with ideal supplies: VSS over its 15 pin shapes on M9; VDD over its 15 pin shapes on M9

so the row ``csa:ir`` is removed. The check's own logs read a drop of
2.02% on VSS (12.7 mV) and 1.94% on VDD (12.2 mV).

The clock checks pass on route_3, with the controllers' registers on their
own buffers and the cfg_clk gates on ICGx4 (705fd36), and the exceptions,
constraint and SDC checks pass::

  PASS  exceptions   3 of 3 items passed, 5502 s
  FAIL  clocks       27 of 28 items passed, 5508 s
        fail pending/*: nothing fails under the pending row csa:clocks: remove the row

so the row ``csa:clocks`` is removed.

The whole run ended after 6,503 s (the routing check last)::

  SIGNOFF FAIL csa (not signed off): 20 passed; failed: crossings, ir, drc, clocks, record; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  OPEN  slack        70 of 72 items passed, 2185 s
        fail hold/shift/FF: -0.003727 ns (at least 0), ereq_wr_stored[906]$_DFF_P_/QN to u_snoop_filter.request_msg[3][102]$_DFF_P_/D; 11 of 55818 endpoints miss, by 0.02975 ns in all
        fail hold/capture/FF: -0.00096 ns (at least 0), lrx_data[247] to u_link_rx.beat_data[247]$_DFF_P_/D; 1 of 55646 endpoints miss, by 0.00096 ns in all
  OPEN  electrical   16 of 19 items passed, 2162 s
        fail slew/func/SS: 46 pins over; worst u_snoop_filter.f2_op[68]$_DFF_P_/D 0.3864 ns (at most 0.32), _114863_/Y 0.3824 ns (at most 0.32)
  OPEN  goals        4 of 5 items passed, 0 s
        fail bench_filter_cycles_per_op: 1.011 (at most 1)
  FAIL  record       13 of 19 items passed, 0 s
        fail setup_slack_ns: 0.002582, recorded as -0.023466 (within 0.02)
  figures: ... power_mw=134.3 period_ns=1 setup_slack_ns=0.002582 hold_slack_ns=-0.003727 ...

Setup is met in every mode and corner at +2.6 ps, against -23.5 ps in
signoff_1: the packer's path of 27 cells is gone, and the margins of
placement and the clock stage held through routing. Hold misses by 3.7 ps
in shift and 1.0 ps in capture at FF on 12 endpoints, which the ECO
stage's repairs on the extraction had mended in the flow's view before it
was stopped (19 buffers in the test modes). The 46 slew misses are on
data, scan and gate pins, mostly in the filter (the check's report lists
all 46, none of them a clock gate's test enable), so the scan_en
distribution by location holds (584 pins in signoff_1). The goal miss is
the filter rate of this RTL, which the filter change after the chain's
start (runs/filter_rate.rst) brings to 0.991. The crossings failure is
mended in the configuration (above), and the ir, drc and clocks failures
only ask for their pending rows to go. The record check compares with the
figures recorded from signoff_1 and fails until a run is recorded.

Figures before and after, sign-off at SS and FF:

=====================  ==========================  ===========================
figure                 signoff_1 (route_2)         route_3, ahead of the ECO
=====================  ==========================  ===========================
setup, worst           -23.5 ps, 191 endpoints     +2.6 ps
hold, shift            -77.8 ps, 213 endpoints     -3.7 ps at FF, 11 endpoints
hold, capture          -4.0 ps at FF, 9            -1.0 ps at FF, 1
hold, func             -0.2 ps at FF, 3            met
slew                   584 pins over               46 pins over
IR drop, VSS / VDD     4.47% / 4.34%               2.02% / 1.94%
DRC                    73 V1.S.3 markers           none beyond a stock block's
clocks                 controllers unbuffered,     pass
                       cfg_clk slew 96.8 ps
power                  133.3 mW                    134.3 mW
=====================  ==========================  ===========================
