Run runtime_1: run time of the constraint reads and of the global route stage
=============================================================================

Run release_1 (``make signoff`` of commit 321620f on 12 threads) spent
5,717 s in the global route stage and 9,771 s in detailed routing, and its
stages before them took 3,148 s. This record profiles the global route
stage on copies of release_1's clock-stage database and cuts its time at
three causes, with the stage's results kept. Every run here used one thread,
beside other jobs on the machine (a load of about 15 on 15 cores), so its
times compare only with the other runs of this record.

Reading the constraints
-----------------------

A read of the functional constraints took 140 to 172 s on the placed block,
and the global route stage reads them six times. The SDC takes its port
budgets from ``at_mean_arrival`` and ``mean_clock_arrival`` of the sign-off's
SDC library, and each call measures the clock latency of every register of
every clock again. Traced in one read of ``csa_func.sdc`` on the clock
stage's database with parasitics estimated from placement::

  trace: sta::worst_slack_cmd max                               66.0 s
  trace: ::clock_arrival::measure link_clk                      79.5 s
  trace: mean_clock_arrival link_clk slow                       79.5 s
  trace: ::clock_arrival::measure link_clk                      11.5 s
  trace: at_mean_arrival link_clk                               17.9 s
  ...
  trace: at_mean_arrival cfg_clk                                10.7 s
  prof: read 184.5 s

The first call carries the timing update (66 s). Every later call spends 11
to 14 s on the registers' latencies, and ``at_mean_arrival`` up to 6 s more
to rank them. The func and capture constraints make eight calls on five
distinct questions, since the reset inputs ask again for the clocks that
the port budgets have measured, and the shift constraints make four calls
on test_clk alone.

The tree cannot change while the SDC is read, so ``csa_common.sdc`` keeps
each call's result for the rest of the read (``measure_once``). The table
is cleared where ``csa_common.sdc`` starts, so every read measures afresh.
On the clock stage's database (5_cts), one session for each read:

=======  ==========================  ==========================
mode     openroad, tree built (s)    sta, tree built (s)
=======  ==========================  ==========================
func     171.6 to 138.0              84.8 to 65.6
shift    143.3 to 89.9               80.2 to 36.4
capture  181.3 to 135.7              106.1 to 69.3
=======  ==========================  ==========================

The sta sessions read the netlist without parasitics. In each mode, before
the tree (estimated latency) and after it, in openroad and in sta,
``write_sdc -no_timestamp`` gave the same file before and after the change
(3,832, 3,855 and 3,851 lines with 2,397, 2,525 and 2,397 reference pins
after the tree), and worst setup and hold slack and both TNS were the same
to the last digit printed. ``signoff run --early`` on the same database
read the changed constraints in every mode and corner and passed its sdc,
constrained and exceptions checks.

Global route stage
------------------

The stage was first run as committed, one step at a time with timing around
each, from release_1's 5_cts.odb. It gave release_1's figures exactly
(216 setup endpoints at -51.313 ps before setup repair, 3,329 hold endpoints
and 3,522 hold buffers, -8.9 ps and +10.0 ps at the end), in these times:

=============================  ===========  ==============
step                           release_1    one thread
=============================  ===========  ==============
load, read, global route       527 s        627 s
repair design                  573 s        651 s
setup repair                   288 s        339 s
hold repair                    2,284 s      2,330 s
shift hold repair              1,244 s      1,317 s
capture hold repair            346 s        325 s
setup repair after hold        350 s        384 s
=============================  ===========  ==============

Hold repair. The hold repair took the same time on one thread as on 12.
A call-graph sample of it (perf, 60 s) put 97.7% of the time under one
chain, and the rest in the timer::

  97.67%  rsz::RepairHold::makeHoldDelay
  97.67%  est::EstimateParasitics::updateParasitics
  97.67%  grt::GlobalRouter::updateDirtyRoutes
  97.67%  grt::FastRouteCore::run
  31.00%  grt::FastRouteCore::getOverflow2Dmaze
  27.50%  grt::FastRouteCore::check2DEdgesUsage
  26.00%  grt::FastRouteCore::getOverflow3D

Counted with probes over 30 s, the repair inserted 46 buffers and ran
FastRoute 46 times. With parasitics from the global routes, every buffer
has its nets routed again at once, and each FastRoute run passes over the
whole routing grid several times for its overflow, whatever the number of
nets it routes: 0.65 s a buffer, 4,901 buffers in the three modes.

Each hold repair now runs inside ``global_route -start_incremental`` with
the changed nets estimated from placement (``est::set_parasitics_src
placement``, as the ECO stage does), and ``-end_incremental`` routes the new
nets together. Repair on those estimates left some endpoints short once the
nets were routed (func +6.73 ps and shift -1.27 ps against the 10 ps
margin, on 6 and 38 endpoints), so a second repair on the routed estimate
follows, with few buffers and so few FastRoute runs. A mode with no
endpoint under the margin is not repaired. Tried first outside an incremental
route, the placement estimates stopped the next detailed_placement on
signal 11 in ``grt::GlobalRouter::addDirtyNet``, where the router met the
repair's new nets.

Reads and estimates. The constraints were read again after repair_design
only to hold scan_en at 0 once more, and that read measured the same tree,
so ``set_case_analysis 0`` on scan_en now takes its place. The second
``estimate_parasitics -global_routing`` after the read computed the same
parasitics again and is dropped. The ECO stage's read after its
repair_design is replaced in the same way.

Not changed. ``global_route`` itself (410 to 436 s) spends about 300 s of it
in three passes of the timer, which its timing-driven net order asks for, and
leaving that out would change the routes. Setup repair is bound by the
timer, not by FastRoute. ``check_antennas`` on the global routes took 294 s
on one thread.

Result
------

The changed stage ran from the same database in one pass with timing on
each command (figures at each step excluded from the times):

=============================  ==========  ==========
step (one thread)              before      after
=============================  ==========  ==========
load, read, global route       627 s       546 s
repair design                  651 s       338 s
setup repair                   339 s       325 s
hold repair                    2,330 s     375 s
shift hold repair              1,317 s     516 s
capture hold repair            325 s       217 s
setup repair after hold        384 s       388 s
total                          5,973 s     2,704 s
=============================  ==========  ==========

Figures on the global routes' estimate, setup at SS and hold at FF, in ps
(the capture constraints had no hold miss left to repair in the changed
stage):

==========================================  ==========  ==========
figure                                      before      after
==========================================  ==========  ==========
func setup before repair                    -51.8666    -51.8666
func hold before repair                     -29.9442    -29.9442
func setup after repair design              -51.3131    -51.3131
func TNS after repair design                -1,619.886  -1,619.886
func hold after repair design               -37.8019    -37.8019
func hold TNS after repair design           -1,079.707  -1,079.707
func setup after setup repair               -13.1398    -13.1398
func TNS after setup repair                 -72.807     -72.807
func setup after hold repair                -13.1398    -13.1405
func hold after hold repair                 +3.4056     +10.0001
shift hold before its repair                -96.3166    -96.3158
shift hold after its repair                 +9.0336     +10.0001
capture hold before its repair              +9.6083     +10.0001
capture hold after its repair               +10.0001    +10.0001
capture setup before the last setup repair  -42.6419    -46.3882
func setup at the end                       -8.8929     -8.8929
func TNS at the end                         -31.586     -31.586
func hold at the end                        +10.0001    +10.0001
==========================================  ==========  ==========

=============================================  ================  ================
count                                          before            after
=============================================  ================  ================
hold buffers in func, shift and capture        3,522, 1,375, 4   3,566, 1,372, 0
design area (um2, before as in release_1)      24,891            24,894
=============================================  ================  ================

Up to setup repair the figures agree to the last digit, which shows that the
dropped read and estimate changed nothing. After the hold repairs every
functional figure at the end of the stage is the same. Shift hold ends 1 ps
higher, and capture setup before the last functional setup repair is
3.7 ps lower. The stage measures capture setup no later than that, so both
saved databases were timed again, each in a session of its own with
placement estimates: capture setup -0.0235 ps (TNS -0.024 ps), func setup
-0.0234 ps and hold +4.1647 ps, and shift hold -19.5028 ps came out the same
for both, with shift hold TNS -335.9 ps before and -311.2 ps after. Both
runs left one gcell one track over its horizontal capacity.

ECO stage
---------

The ECO stage of release_1 was terminated in its detailed route, so its
own times are not complete. On a copy of release_1's 5_2_route.odb, run up
to its detailed route on one thread, the stage took 2,698 s, and it chose
the same 381 nets to route again as release_1. Its five changes of mode
took 1,368 s, 215 to 317 s each: the extraction is read once for each
corner (57 to 70 s each), the changed nets are found and estimated (16 s),
and the constraints are read (80 to 155 s). The first reads of the
extraction and the constraints took 288 s, and the read after
repair_design 145 s more. The repairs themselves took 415 s in all (6 to
134 s each) and the extraction 128 s. The two corners keep their own
read_spef, since the sign-off's notes on tool traps (asap7 at 20,000 cells
and more) report fast-corner hold 6 ps off where one read served several
corners.

Its read of the constraints after repair_design only held scan_en at 0
again, as in the global route stage, and ``set_case_analysis`` on scan_en
takes its place. Run again on the same copy with that change, the stage
gave the same worst setup and hold at all nine points where it measures them
(+2.5819 and -9.8769 ps at the start, +5.7683 and +5.0043 ps before the
route), the same repairs (21 buffers for slew, then 149 and 19 hold
buffers) and the same 381 nets to route, and its repair design step took
536 s instead of 653 s.

Not run
-------

No whole ``make signoff`` ran with these changes, so the six-hour target is
not shown, and release_1's detailed route alone took 9,771 s. The global
route stage was timed on one thread only, and its saved database was not
routed in detail or signed off. The hold buffers placed on placement
estimates are judged only by the figures above, on the global routes'
estimate and on placement estimates. The clock stage's four reads of the
constraints, the ECO stage's mode changes and the sign-off's sessions read
the same SDC and gain from ``measure_once``, but their times were not taken
again. The ECO stage still reads the extraction and the constraints afresh
for its second functional judgement, where no mode changes, and whether the
extraction could be read over the repaired parasitics without clearing the
timer was not tried.
