Run place_2: staged placement with timing repair
================================================

Placement is now three stages, each with its own database: global placement
with the scan chains stitched (``4_1_global``), electrical repair with
timing-driven placement and legalization (``4_2_resized``), and setup and hold
repair (``4_place``). Both corners are loaded in every stage. The RTL was the
working tree of 07:49 on commit 5c655dc, with the clock gates of place_1. The
flow was that of commit 36e9ab4, except that each repair round was also given
``-max_iterations 300``, which did not limit it and has been taken out.

Supplies after global placement
-------------------------------

The first attempt (place_2a) held the grid check (check_power_grid) to the
stitched netlist after global placement, and stopped:

::

   [WARNING PSM-0039] Unconnected instance u_link_tx.ans_store\[4\]\[45\]$_DFF_P_/VDD at location (5.114um, 76.369um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Before legalization the cells lie between rows, so their rails cannot meet the
M1 rails. In the second attempt (place_2b) the option ``-floorplanning`` did
not leave them out (PSM-0038 on the same cells). Global placement now checks only that every supply pin is on its
net, and the grid check runs after each detailed placement, where it passed.

The same check found a fault of the earlier flow: its placed database had
22,984 supply pins without a net, those of the repair buffers, because
``global_connect`` was never run after repair. Every stage that adds cells now
runs it before its checks.

Timing repair
-------------

``repair_timing`` runs in rounds until a round repairs nothing or the time
given (20 minutes for setup, 5 for hold) is spent, and hold is repaired with a
margin of 10 ps. The clocks are ideal, with 300 ps of estimated latency.

::

   4_2_resized: 279 s
   4_place: 766 s
   repair_timing: setup wns -770.7 to -0.6 ps, tns -391059 to -1 ps in 4 rounds
   repair_timing: hold wns 10.0 ps after 3 rounds, design area 21136 um2, utilization 56.9%

The first round made 1,521 changes, 1,353 of them threshold-voltage swaps, and
left 524 of 1,310 endpoints failing. Hold repair inserted 439 buffers: 87
drive the write data of a line-buffer macro, 91 the data input of a flop, and
the rest gate inputs on such paths.

=====================  =========  ===========  =========  =========
mode, corner           setup WNS  setup TNS    hold WNS   failing
=====================  =========  ===========  =========  =========
func, SS               -0.6 ps    -0.6 ps      20.4 ps    1
func, FF               178.8 ps   0            10.0 ps    0
capture, SS            -0.6 ps    -0.6 ps      20.4 ps    1
capture, FF            218.8 ps   0            10.0 ps    0
=====================  =========  ===========  =========  =========

The only failing endpoint is ``u_link_tx.line_addr[3]``, from
``u_link_tx.rsp_dec[1]`` through 25 cells, 13 of them buffers or inverters.

The capture report first stopped (STA-2201) on a worst path that ends at a
scan output, which has no clock. The report now names such an endpoint's clock
as none.

Results
-------

=======================  ======================  ======================
item                     last placement before   this run
=======================  ======================  ======================
cells (Yosys)            166,279                 113,480
placed cells with taps   147,113                 113,818
SLVT share               3.8% (synthesis)        6.9%
die                      171.072 x 256.500 um    159.192 x 238.680 um
placed utilization       58.7%                   56.9%
overflow, global         not recorded            0.099
setup WNS, func, SS      -1386.4 ps              -0.6 ps
setup TNS, func, SS      -1,061,332 ps           -0.6 ps
hold WNS, FF             -5.7 ps                 10.0 ps
supply pins without net  22,984                  0
=======================  ======================  ======================

The columns differ in RTL, in the clock gates and in the timing repair. The
repair alone took the same netlist from -770.7 ps to -0.6 ps. Slack rests on
estimated parasitics and ideal clocks, so the clock tree and routing will
change it. Equivalence and the scan shift simulation were not run on this
database.
