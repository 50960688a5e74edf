Run mode_repair: hold in the test modes, setup margins, and the ECO stage on the extraction
==========================================================================================

The whole sign-off of route_2 (runs/signoff_1.rst) missed hold in shift mode
by 77.8 ps at SS and 54.7 ps at FF, hold at FF by 4.0 ps in capture and
0.2 ps in func, and setup at SS by 23.5 ps in func and capture. This record
covers the repair of the test modes, the setup margins of the stages before
routing, and the ECO stage, each tried on copies of the databases of cts_5,
grt_3 and route_2. No stage here was run through detailed routing.

Cause
-----

Every repair in the flow read the functional constraints only. In shift mode
every data port is budgeted against the mean arrival of test_clk, which
reaches some of the registers behind them about 90 ps later, and test_clk
joins the link and emulator trees, so the paths between them, false for hold
in func, are timed as one clock. Of the 213 misses at SS, 191 are D pins (74
``u_emu_rx.beat_data`` registers behind the emulator ports, 34 ``u_csr``
registers behind the tester's ports, and the first stages of the
synchronizers), 21 are scan inputs and one is a clock gate's enable. In
capture mode the tester's register ports (``csr_wdata`` to ``u_csr.w_data``)
are timed against test_clk, which no repair saw either.

A second mode cannot be read on top of the first in one session: the
port-budget helper refuses to replace an input delay that has a reference
pin, because OpenSTA crashes after one is deleted. ``read_sdc -mode`` is
refused for the same reason, and ``define_scene`` for a second mode stopped
OpenROAD on an assertion. ``sta::clear_sta`` clears the timer with its
parasitics, and a clean read of another mode's constraints follows; on
route_2's database the functional figures were the same before and after a
switch through shift and capture.

The constraints must be read after the parasitics: read before them, the
port budgets took arrivals without wires and capture showed -190 ps of
setup and -66 ps of hold on grt_3.

Setup margins
-------------

Endpoint slacks at SS in func, one corner as sign-off loads it, were compared
between cts_5 (placement estimate), grt_3 (global-route estimate) and route_2
(extraction). For the endpoints within 10 ps of zero at the earlier stage:

==================  =========  ======  ================  ======
drift               endpoints  median  95 of 100 within  worst
==================  =========  ======  ================  ======
cts_5 to route_2    186        +16.5   -25.3             -30.8
grt_3 to route_2    254        -0.1    -4.3              -14.4
==================  =========  ======  ================  ======

The 191 endpoints that miss at route_2 lost a median of 24.4 ps from cts_5
(34.4 for 95 of 100) and 1.6 ps from grt_3 (worst 16.9). The stages on
placement parasitics now repair setup to 30 ps (placement, and the post-tree
repair of the clock stage), the global route stage to 15 ps. Hold at the
global route stage goes from 8 to 10 ps, since 8 ps there left 0.2 ps
missing at FF after routing.

Global route stage
------------------

``flow/global_route.tcl`` repairs setup and hold in func with the new
margins, then hold in shift and in capture, each mode's constraints read in
place of the functional ones, and setup in func once more. It was run on a
copy of grt_3's database given to the stage as its input (global route from
scratch, 2 threads, 5,716 s)::

  global_route: setup wns -39.8 to 13.7 ps, tns 0 ps, hold wns -8.9 to 9.5 ps
  global_route: shift hold wns -83.3 to 3.0 ps
  global_route: capture hold wns 8.1 to 9.5 ps
  global_route: 1 slew, 0 capacitance and 0 fanout violations, design area 24404 um2, utilization 63.7%

Figures at each corner alone, as sign-off loads them, on the saved database
with its global routes:

=====================  =========  =====  ================
figure (ps)            grt_3      trial  route_2 sign-off
=====================  =========  =====  ================
setup func SS          -21.6      +13.7  -23.5
setup capture SS       -21.6      +13.7  -23.5
hold func FF           +7.5       +9.5   -0.2
hold capture FF        +0.8       +9.5   -4.0
hold shift SS          -82.2      +10.6  -77.8
hold shift FF          -58.8      -12.5  -54.7
design area (um2)      24,183     24,404
=====================  =========  =====  ================

The trial spent 686 s on setup repair from -39.8 ps, 1,436 s on functional
hold (1,766 buffers at 10 ps, against 1,609 at 8 ps in grt_3), 1,127 s on
shift hold (173 buffers) and 464 s on capture hold (28 buffers); grt_3 took
4,190 s on 12 threads.

Each repair keeps setup in its own mode only, and the shift budgets of the
emulator ports conflict with the functional ones. Five endpoints stay short
in shift at FF (``u_emu_tx.out_hot[16]``, ``[18]`` and ``[19]``,
``ilb_rd_free`` and ``etx_valid``; the worst three behind ``etx_ready``),
whose hold was taken back after the shift repair had left +3.0 ps. With
the test modes repaired last instead (a second trial, 5,348 s), shift ended
at +7.1 ps at FF, but three hold buffers on the ``etx_ready`` port net,
shared by the functional cone of ``u_emu_tx``, took setup to -101.6 ps::

  global_route: setup wns -39.8 to -101.1 ps, tns -2421 ps, hold wns -8.9 to 9.5 ps
  global_route: shift hold wns -87.6 to 7.1 ps
  global_route: capture setup wns -75.5 ps

  -101.58   u_emu_tx.out_hot[0]$_SDFFE_PP1P_/D, from etx_ready through hold18797, hold18596, hold18798

So the stage keeps the first order and leaves the rest to the ECO stage.

ECO stage
---------

``flow/eco.tcl`` was run on a copy of route_2's database, with
``6_final_slow.spef`` read in place of its own extraction, up to the
detailed route (2 threads). eco_1 timed every net that its repairs changed
by wire-load models (EST-0027). Now the estimator has a placement source, so
only changed nets are estimated, and at each change of mode the extraction
is read again, with an estimate for each net whose pins moved or are new;
nets of resized cells keep their extracted parasitics. Global routes could
not serve as the source: those taken from the routed database, and those of
a new ``global_route`` on it, miss pins of some nets, and repair_design
stopped on them (RSZ-0074)::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer9933/Y' and net 'net9901' at grid (133095, 77805): found route to 1 pins, expected 5

The run read the sign-off's figures at its start: setup -23.47 ps on 203
endpoints and shift hold -77.2 ps (sign-off -23.5 and -77.8). Two cells
upsized on the cone from ``ans_dec`` to ``ans_store`` brought setup to
+6.2 ps; read back on the extraction it was +2.0 ps, and one more upsize
made it +6.2 ps again. The figures below are the session's, with both
corners loaded:

=========================================  =========  =====  ==========  ============  =============
step                                       setup      hold   shift hold  capture hold  capture setup
=========================================  =========  =====  ==========  ============  =============
start                                      -23.5      -12.6  -77.2
functional repair, judged on extraction    +2.0
functional repair again                    +6.2       +5.0
shift hold (627 buffers)                                     +5.0
capture hold and setup (11 VT swaps)                                     +5.0          +5.4
functional setup and hold                  +5.4       +5.0
shift, measured after the setup repairs                      -5.4
=========================================  =========  =====  ==========  ============  =============

The hold of -12.6 ps at the start is that of ``etx_data`` outputs at FF,
which sign-off sees as met (see below). Two other orders were tried. With
the test modes last and no setup repair after them, functional setup ended
at -40.8 ps. With a second shift hold repair at the end, its one buffer
(``etx_valid``, -5.4 ps) took functional setup to -7.3 ps; the stage keeps
functional setup and reports the shift figure. In the last run, of the stage as it stands, 1,733 nets
were changed, and the session held 7.8 GB at its peak, 2,695 s after the
start (extraction not included).

Routing only the changed nets: route_2's database carries guides for 124,903
of its 124,923 nets, and the detailed router is expected to take every
guided net as its own, which fits eco_1 going over the whole die at the pace
of a full route. The stage now opens the incremental global route before its
first repair, so that every changed net is routed again and guided (opened
only around legalization in a trial, it left 289 of 1,724 without), destroys the wires of the changed
nets only, and clears the guides of every other net::

  eco: 1733 nets to route again
  eco: 1733 of 1733 nets to route have guides

The timer is cleared before the router. The detailed route that would
follow (not run)::

  detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -or_seed 7 -verbose 1 \
    -droute_end_iter 20

It is judged by its log and by sign-off: the first iteration should cover
the die in minutes, since only about 1,700 nets carry guides; the last
``DRT-0199 Number of violations`` should be 0 and ``check_antennas``
clean; the peak memory (``/usr/bin/time -v``) should stay well under the 28
to 32 GB of route_2; and the stage's closing lines, on the extraction of the
new routing, should agree with a sign-off run of the timing, routing and DRC
checks on its database.

Not checked
-----------

- No detailed route: whether the router keeps the wires of nets without
  guides as they are, and how long and how large it runs, is unknown. An
  untouched net can also stop it (DRT-1231, a pin with no access point);
  its wires then need destroying too. Nets without guides also leave a later
  ECO round with no global routes to start from.
- The ECO stage ran on the final SPEF, not on its own extraction, so
  ``destroyParasitics`` after a real extraction was not exercised, nor was
  the stage's time for it (486 s in eco_1).
- Routed timing: the global route stage's figures are estimates. Of the
  394 endpoints within 20 ps of zero at grt_3, one lost more than 15 ps by
  route_2 (``u_snoop_filter.u_ram_high.u_macro/addr_in[1]``, 16.9 ps).
- The placement margin of 30 ps was not run, and the clock stage, which
  takes the same margin after its tree, was not changed; placement and the
  clock stage were not repeated.
- One endpoint (``etx_valid``) is left 5.4 ps short of shift hold by the
  ECO stage, because functional setup has no room for its delay. The cure
  likely lies in the shift budget of the emulator ports or in the skew of
  those registers rather than in repair.
- With both corners loaded, the emulator and link port budgets take the slow
  corner's offset at FF as well (output hold -78.5 ps on ``etx_*`` against
  -43.7 ps at sign-off's FF), so the flow sees ``etx_data`` outputs 12.6 ps
  short of hold at FF where sign-off sees them met, and its hold repairs
  buffer them.
- repair_design on the extraction with scan_en free found 36 slew
  violations, against 584 test-enable pins at sign-off.
