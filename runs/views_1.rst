Run views_1: timing reports among the hand-off views
====================================================

The hand-off views gave the block's timing only as Liberty models and
constraints, so a neighbour had no report of the slack behind them: nothing
per mode, nothing at FF, and nothing on the port paths against their
budgets. ``make views`` now writes a timing report for each mode (func,
shift, capture) at each corner (SS, FF) to ``reports/<mode>_<corner>.rpt``,
and a summary of all six to ``reports/summary.txt``.

Reports
-------

Each report comes from its own OpenROAD session
(``scripts/views_reports.tcl``), which loads one corner through
``scripts/views_timing.tcl``, reads that corner's SPEF before the mode's
constraints, sets ``SIGNOFF_ROLE`` to the corner and times on propagated
clocks. A report holds the WNS, TNS and worst slack lines, the worst setup
and hold of each path group with its failing endpoints, the worst path
from and to the ports of each interface with its budget from the SDC, the
clock latency and skew, and every worst path in full. The slow session of
each mode also writes that mode's SDC view, which took a session of its own
before. ``scripts/clock_report.tcl`` runs once more for func and capture at
each corner, and its lines close the report. It is not run in shift,
because it follows link_clk and emu_clk behind their functional
multiplexers, which shift closes.

Sessions now run two at a time and share ``VIEWS_THREADS`` (4 if unset).
The SPEF of both corners is required. ``scripts/views.sh`` stops before any
session when one is missing, and a session stops when a driver with loads
has no parasitics after ``read_spef``. Only the 18 unread inputs
(``csr_wdata[31:16]``, ``csr_wstrb[3:2]``) may be left out, since their nets
have no load. A Liberty or SDC view is no longer written from wires
estimated on placement.

Test on route_2
---------------

``VIEWS_DIR=build/views_test VIEWS_THREADS=2 make views
FINAL=/var/cache/csa-build/flow_route2/6_final.odb`` ran beside a flow
chain, with the machine's load at 11 to 13::

  csa timing on /var/cache/csa-build/flow_route2/6_final.odb

  mode     corner      setup    setup tns  failing       hold     hold tns  failing   port setup    port hold
  func     slow       -23.47     -2156.83      191       8.24         0.00        0        23.70         8.24
  func     fast       223.98         0.00        0      -0.19        -0.46        3       223.98         0.52
  shift    slow       326.08         0.00        0     -77.81     -4138.71      213      4509.61       -77.81
  shift    fast       394.88         0.00        0     -54.67     -4525.71      283      4671.26       -54.67
  capture  slow       -23.47     -2156.83      191       3.93         0.00        0        48.34         3.93
  capture  fast       239.21         0.00        0      -4.01        -8.08        9       239.21        -4.01
  PASS views: build/views_test

Every worst slack agrees with the sign-off's own timing of the same layout
in signoff_1 to within 0.01 ps, and so do the counts that its record gives
(191 setup misses in func at SS, 213 hold misses in shift at SS, 3 in func
at FF).

=======  ======  ======================  ======================  ====================
mode     corner  setup, views (ps)       hold, views (ps)        signoff_1 (ps)
=======  ======  ======================  ======================  ====================
func     SS      -23.47                  8.24                    -23.466, 8.242
func     FF      223.98                  -0.19                   223.978, -0.190
shift    SS      326.08                  -77.81                  326.082, -77.811
shift    FF      394.88                  -54.67                  394.882, -54.668
capture  SS      -23.47                  3.93                    -23.466, 3.932
capture  FF      239.21                  -4.01                   239.210, -4.006
=======  ======  ======================  ======================  ====================

The port rows name the same misses as the sign-off. In shift at SS the
scan inputs miss hold by 77.81 ps (``scan_in[8]`` to
``u_ersp_queue.lane_mem[101]$_DFF_P_/SI``), and ``csr_``, ``etx_`` and
``erx_`` inputs by 36.53, 34.39 and 30.50 ps. In capture at FF the
``csr_`` inputs miss by 4.01 ps (``csr_wdata[6]`` to ``u_csr.w_data[6]``)
and the ``ltx_`` inputs by 0.68 ps. A functional port row at SS reads as
follows, with the budget of 400 ps raised by the neighbour's later tree::

  lrx   input  setup             466.27     229.33  lrx_data[26]           u_link_rx.beat_data[26]$_DFF_P_/D

The clock report at SS matches the final checks of route_2: capture
link_clk 333.7 ps of insertion and 39.7 ps of skew, emu_clk 324.6 and
48.8 ps.

====================  ============================  ===============================
                      before                        after
====================  ============================  ===============================
sessions              6, one at a time              13, two at a time
threads               4 per session                 1 per session (VIEWS_THREADS=2)
time of make views    23 min (final_checks_1)       33 min 27 s
timing reports        none                          6 and a summary
missing SPEF          estimated from placement      fails at once
====================  ============================  ===============================

Failures on a bad input
-----------------------

With ``6_final_fast.spef`` left out of a folder holding links to the
database, the GDS and the slow SPEF::

  $ scripts/views.sh build/bad_missing/6_final.odb build/bad_missing/6_final.gds
  FAIL views: no build/bad_missing/6_final_fast.spef

With a fast SPEF cut after 62,451 of its 124,903 nets, the fast Liberty
session stopped a minute after it began, and ``scripts/views.sh`` ended with
status 1 after 5 min 36 s, once the slow session had finished::

  Error: views_timing.tcl, 46 views: 62452 drivers with loads lack parasitics in build/bad_cut/6_final_fast.spef: {cfg_clk (unannotated)} ...
  FAIL views: liberty_fast, see build/views_bad/work/liberty_fast.log

Unchecked
---------

- ``make views`` passes no thread count, so it runs on 4 threads unless
  ``VIEWS_THREADS`` is set. The time at 4 threads was not measured.
- A failed run leaves the views already written in ``VIEWS_DIR``, as before.
- ``report_clock_latency`` counts the clock controllers' own registers with
  the tree, so its skew is not the tree's. The tree's figures are those of
  ``scripts/clock_report.tcl``. No figure of test_clk's tree other than its
  latency and skew is given in shift.
- The slow and fast SPEF are the same extraction, because the kit has one
  set of rules, so the corners differ in their cells only.
- No report was made on a database of the new freeze, since none is routed.
