Runs place_13, cts_9, grt_6, route_5 and eco_5: the chains release_3 and release_4
==================================================================================

Both chains are ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` in a
fresh checkout with an empty build folder, on the RTL frozen at 24a6bc0.
They differ from release_2 in the global route stage (hold repaired to
18 ps, slew repaired with 10% margin, ad31567) and in the ECO stage
(extraction in a session of its own, setup swaps and register trials,
d19f77f and d5c6521; runs/eco_4.rst).

release_3
  Started at 05:35 on 2026-12-22 on commit ad31567. At the ECO stage the
  checkout was moved to 6bc6e13, whose flow differs from ad31567 only in
  the ECO stage's fix of a stale path (d5c6521) and in the own checks' make
  running on after a failure (f92a401), and ``make signoff`` was started
  again; it went on from the ECO stage with every earlier stamp equal. The
  chain reached the final database and was in its sign-off when the
  machine was replaced, which ended the run and took the build folder with
  it. Its figures below were read from its logs while it ran.

release_4
  The same chain on commit 6bc6e13 in one piece, started at 13:04 on a new
  machine of the same kind (15 cores, 48 GB). It is the run whose figures
  the tables give; runs/table.rst names its stages place_13 to eco_5.

Both chains ran on 14 threads, and release_4 repeated release_3 figure for
figure in every stage that both finished and that is compared here, on a
machine about 10% slower. From 14:10 on, a placement trial on one thread
ran beside release_4 (runs/place_14.rst), which its times include.

Stage times
-----------

=========================  ===========  ===========  ==============================================
stage                      release_3    release_4    result (the same in both)
=========================  ===========  ===========  ==============================================
synthesis                  358 s        399 s        119,949 cells, 5,613 SLVT (4.7%)
floorplan, grid            96 s         116 s        utilization 53.7%, 54.2% with scan cells and taps
power grid                 33 s         40 s
global placement, scan     168 s        189 s        32 chains, mean 784.1, longest 822 (limit 823)
resize                     295 s        395 s        no slew, capacitance or fanout violation
placement, timing repair   835 s        919 s        setup -760.4 to +29.5 ps, hold +10.0 ps, 122,369 cells with taps, SLVT 6.7%
clock tree                 1,132 s      1,281 s      setup -293.7 ps after the tree, -15.19 ps after repair (TNS -123.6 ps); hold +4.73 ps
global route and repair    3,288 s      3,642 s      setup -55.8 to -25.8 ps (TNS -445 ps); hold -30.0 to +18.0 ps in func, -100.1 to +18.0 ps in shift, +16.8 to +18.0 ps in capture; 147,096 cells, 26,094 um2, utilization 68.1%; 1 gcell of overflow
=========================  ===========  ===========  ==============================================

The global route stage's steps in release_4, from the stage's start:
global route 381 s, slew repair done at 1,302 s, setup repair at 1,623 s,
hold repair in func at 2,562 s (19,389 endpoints under the 18 ps margin),
in shift at 2,928 s, in capture at 3,194 s, and the last setup repair at
3,546 s. The 18 ps margin cost 17,000 cells over release_2's stage
(147,096 cells against 130,141 in release_2's final database) and 1,242
um2 of area (26,094 against 24,852 um2 in release_2's stage).

Detailed route and later stages
-------------------------------

release_4's detailed route started at 15:01; this record is completed as
its stages end.

Detailed route (route_5)
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/detail_route.tcl`` on 14 threads: 7,558 s for the stage in
release_4 (7,813 s in release_3), 1 h 52 min 46 s in the router's passes,
24.2 CPU hours, peak 37.1 GB. Both chains gave the same markers pass for
pass::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

=============  ========  ================  ================
pass           markers   release_4         release_3
=============  ========  ================  ================
pin access               10 min 51 s
0              35,907    29 min 46 s       35 min 46 s
1              4,255     37 min 32 s       37 min 25 s
2              2,598     29 min 1 s        26 min 27 s
3              66        12 min 51 s       13 min 25 s
4 to 7         8, 7, 7, 0  under 3 min
=============  ========  ================  ================

Wire length 1,038,489 um, 1,529,939 vias. The extraction for the ECO
stage (``flow/eco_extract.tcl``) took 149 s (112 s in release_3).

ECO stage, release_3
~~~~~~~~~~~~~~~~~~~~

release_3's ECO stage on its routed database (the stage of 6bc6e13),
read from its log: 51 threshold voltage swaps (15 for slew, 31 for setup
in func, 4 and 1 for hold in func and shift), setup at SS -14.6 to
+1.5 ps, hold at FF -0.1 to +3.5 ps in func, +1.8 ps in capture, -0.3 to
+2.0 ps in shift, and slew misses 23 to 2. The own check
``scripts/occ_gate_sim.sh`` passed on its final database (narrowest pulse
0.501 ns). Its sign-off had started when the run ended, and printed no
verdict.

ECO stage and final database, release_4 (eco_5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1,591 s, the same swaps and figures as release_3's stage::

  eco: func, 15 slew, 31 setup and 4 hold swaps, setup 1.5 ps, hold 3.5 ps, slew violations 2
  eco: capture, 0 hold swaps, hold 1.8 ps, setup 1.5 ps
  eco: shift, 1 hold swaps, hold -0.3 to 2.0 ps
  eco: setup wns -14.6 to 1.5 ps, hold wns -0.1 to 3.5 ps, slew violations 23 to 2

The final stage (fill and database) took 128 s and the extraction at SS
and FF for the own checks 135 s. The chain wrote its final database at
17:41, 4 h 37 min after its start.

Own checks, release_4
~~~~~~~~~~~~~~~~~~~~~

Run by ``make signoff`` beside the sign-off on 3 threads:

==========================  ======  ==================================================
check                       result  figure
==========================  ======  ==================================================
``csr_sim``                 PASS
``occ_sim`` (RTL)           PASS    1.0, 4.0 and 1.37 ns, 7 captures each
``xcheck``                  PASS    16 outputs known 600 cycles after reset
``check_cells``             FAIL    starting utilization 54.2%, not 53%; SLVT 14,959
                                    of 147,125 cells (10.2%, limit 28%); placed
                                    utilization 68.1% without fill
``scan_shift_sim``          PASS    32 chains
``occ_gate_sim``            PASS    narrowest pulse 0.501 ns (table below)
``clock_report``            FAIL    capture insertion 368.2 ps (link_clk) and
                                    354.9 ps (emu_clk) against 350 ps
==========================  ======  ==================================================

Exit report: clock controllers, ``scripts/occ_gate_sim.sh`` on the final
netlist with SDF delays from the extraction at SS and FF::

  occ_gate_sim: u_link_occ at slow
  narrowest pulse 0.505 ns, low phase 0.487 ns, latency 0.077 ns (fast); 1.004 ns, 0.996 ns, 0.038 ns (cfg)
  occ_gate_sim: u_link_occ at fast
  narrowest pulse 0.502 ns, low phase 0.495 ns, latency 0.044 ns (fast); 1.001 ns, 0.999 ns, 0.022 ns (cfg)
  occ_gate_sim: u_emu_occ at slow
  narrowest pulse 0.505 ns, low phase 0.486 ns, latency 0.078 ns (fast); 1.004 ns, 0.996 ns, 0.038 ns (cfg)
  occ_gate_sim: u_emu_occ at fast
  narrowest pulse 0.501 ns, low phase 0.496 ns, latency 0.045 ns (fast); 1.001 ns, 0.999 ns, 0.022 ns (cfg)
  PASS occ_gate_sim (build/flow/6_final.odb)

Exit report: insertion delay and skew, ``scripts/clock_report.tcl`` on the
final database with the extraction at SS::

  clock_report: func link_clk behind u_link_occ.u_func_mux: 18093 clock pins (10 on macros), insertion 285.1 min, 302.1 mean, 339.9 max, skew 54.8 ps
  clock_report: func emu_clk behind u_emu_occ.u_func_mux: 6952 clock pins (8 on macros), insertion 273.1 min, 299.3 mean, 326.7 max, skew 53.7 ps
  clock_report: func cfg_clk behind u_cfg_clock_mux.u_mux: 107 clock pins (0 on macros), insertion 304.7 min, 307.5 mean, 314.3 max, skew 9.7 ps
  clock_report: capture link_clk behind u_link_occ.u_func_mux: 18093 clock pins (10 on macros), insertion 313.4 min, 330.4 mean, 368.2 max, skew 54.8 ps
  clock_report: capture emu_clk behind u_emu_occ.u_func_mux: 6952 clock pins (8 on macros), insertion 301.2 min, 327.5 mean, 354.9 max, skew 53.7 ps
  PASS func clock pin slew at TT, 0 pins over, 34.8 ps (limit 60 ps)
  PASS func cfg_clk mean against link_clk mean 5.4 ps (limit 50 ps)
  FAIL capture link_clk insertion 368.2 ps (limit 350 ps)
  FAIL capture emu_clk insertion 354.9 ps (limit 350 ps)

Hand-off views, release_4
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/views.sh`` on 3 threads, run by ``make signoff`` beside the
sign-off, wrote every view of the final database into ``build/views``
(GDS, LEF, Verilog, Liberty and SPEF at SS and FF, the SDC of each mode,
and the timing reports) and ended ``PASS views: build/views`` at 18:50.
Its summary, in ps, one OpenROAD session for each mode and corner::

  mode     corner      setup    setup tns  failing       hold     hold tns  failing   port setup    port hold
  func     slow         1.48         0.00        0      24.65         0.00        0         8.07        39.83
  func     fast       205.53         0.00        0       3.41         0.00        0       205.53         3.41
  shift    slow       347.33         0.00        0      24.65         0.00        0      4507.41        26.44
  shift    fast       404.14         0.00        0       2.59         0.00        0      4664.14         2.59
  capture  slow         1.48         0.00        0      24.65         0.00        0        32.02        36.38
  capture  fast       221.00         0.00        0       1.90         0.00        0       221.00         1.90

These agree with the sign-off's own timing reports below to the printed
digit.

Sign-off, release_4 (not finished)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/csa.toml -j 14 --record`` started at 17:41. Its
routing check took 8,739 s in release_2, so the run cannot end before
this working session does, and no verdict was printed while this was
written. The timing reports that it had written by 18:26
(``build/signoff/csa/timing/MODE/CORNER/``), read for their worst slack,
show no mode and corner short in setup or hold:

=======  ======  ===========  ===========================================================
mode     corner  worst setup  worst hold
=======  ======  ===========  ===========================================================
func     SS      +1.5 ps      +24.7 ps
func     FF      +205.5 ps    +3.4 ps, ``lrx_data[252]`` to ``u_link_rx.beat_data[252]``
capture  SS      +1.5 ps      +24.7 ps
capture  FF      +221.0 ps    +1.9 ps, ``lrx_data[252]`` to ``u_link_rx.beat_data[252]``
capture  TT      +162.4 ps    +15.9 ps
shift    SS      +347.3 ps    +24.7 ps
shift    FF      +404.1 ps    +2.6 ps, ``etx_ready`` to ``etx_valid``
shift    TT      +382.9 ps    +8.8 ps
=======  ======  ===========  ===========================================================

The worst setup path in func and capture at SS runs from
``u_snoop_filter.u_responder.head_code[1]`` to the enable of clock gate
``_208109_`` (+1.5 ps), the path that the resize stage's buffer trees
(runs/place_14.rst) shorten. Two pins stay over the slew limit at SS, the
inputs of ``u_emu_rx.beat_data[159]`` (345.9 ps) and ``[150]`` (322.6 ps)
against 320 ps, so the electrical check will fail on them; the slack
check's items are the sign-off's to judge, and its pending row
``csa:slack`` will then have nothing under it. These readings are of the
sign-off's own reports before its end, not its verdict.

The machine that ran release_4's sign-off was replaced before the
sign-off ended, and its build folder went with it: no verdict was
printed, and the readings above are the last of release_4. Its
successor is the chain release_5 (runs/release_5.rst), one ``make
signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean checkout of
commit c7f4642, which adds the resize stage's buffer trees
(runs/place_14.rst).
