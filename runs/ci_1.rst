Run ci_1: CI with the bench beside the flow
===========================================

CI (``.ci/run``, which calls ``make test``) runs the bench, mutants and
coverage through ``signoff``, the clock-controller, register and four-state
reset simulations, the flow through global placement with the checks of the
shift and capture constraints, the early sign-off on that database and the
floorplan check. Until this change ``make test`` ran them one after another.

Where the time goes
-------------------

Each part was timed alone on commit da64fe2 with ``THREADS=3``, pinned to
three cores of a machine that other flows shared at the time:

=================  ===========  ==========  ======================================================
part               elapsed (s)  CPU (s)     notes
=================  ===========  ==========  ======================================================
bench              1184         3045        lock, design, bench, coverage, then mutants to 1180 s
occ-sim            2            2
csr-sim            1            1
xcheck             191          201         Yosys elaboration of the whole design, then Icarus
flow-check         981          1077        synthesis 453, floorplan 154, grid 46, global
                                            placement 215, shift check 54, capture check 54
early              908          1243        nine timing sessions 204, then three audits 683
floorplan-check    22           22
total              3288                     54.8 min
=================  ===========  ==========  ======================================================

The flow is close to single-threaded. Global placement took 215 s on three
threads and 221 s on one, and the whole of ``flow-check`` used 1.1 cores on
average. The bench keeps its cores busy (2.6 of 3).

The early sign-off times three modes at three corners and then audits the
path exceptions of each mode at SS, about 230 s each on one core. The three
sessions of a mode each hold one of its workers while they wait on that
mode's audit, so up to three cores the audits run one after another, and all
three run side by side only from seven. At ``-j 3`` their logs show::

  func/SS     audit  12:00:55  12:04:48
  shift/SS    audit  12:04:49  12:08:24
  capture/SS  audit  12:08:24  12:12:18

With ``-j 7`` the three audits started together and ended within 11 s of
each other, and the run took 449 s instead of 908 s. That run was pinned to
three cores, so seven timing sessions shared them, which CI must not do.

New order
---------

``make test`` now runs in two steps, with cores derived from ``CORES``,
which ``.ci/run`` sets to the machine's ``nproc``:

====  ===========================================================  ==========================
step  parts, in the order they run                                 cores
====  ===========================================================  ==========================
1     bench, mutants and coverage (``make bench``)                  all but the flow's
1     simulations beside synthesis, then floorplan, grid, global    1, or 2 from 8 cores on
      placement
2     early sign-off on ``4_1_global.odb``                          all but one
2     floorplan check, shift check, capture check                   1
====  ===========================================================  ==========================

Step 2 starts when both lanes of step 1 have ended. With one lane slot the
simulations run before synthesis, with two beside it. Every check of the
old order runs on the same inputs. Only the thread counts differ, and the
two mode checks now run on one thread.

Each part writes to its own folder (``build/signoff/ci``,
``build/signoff/early``, ``build/dft/*``, a scripts folder and log per flow
stage). The flow's timing-view libraries are written under the process id
and renamed, so parallel stages do not clash. Only one make compares the
flow's stamps at a time, because each comparison writes ``<stamp>.new``.
``--output-sync=target`` prints each part's output in one block when it ends.

Result on three cores
---------------------

``.ci/run`` ran once in a fresh clone of commit b5e3572, with ``HOME`` empty
and pinned to three cores (``nproc`` 3). It passed in 2534 s::

  ci: 3 cores, bench on 2 beside the flow on 1, then the early sign-off on 2
  PASS  mutants      2 of 2 items passed, 1616 s
  4_1_global: 221 s
  PASS  sdc          35 of 35 items passed, 904 s
  total: 2533.78 s elapsed, 5239.38 s user, 133.21 s sys, 212% cpu

==========================================  =====  ==========  ========
part                                        cores  start (s)   end (s)
==========================================  =====  ==========  ========
bench                                       2      6           1627
occ-sim, csr-sim, xcheck                    1      6           215
synthesis                                   1      215         727
floorplan and grid                          1      727         905
global placement                            1      905         1126
floorplan check, shift and capture checks   1      1627        1760
early sign-off (audits one after another)   2      1627        2534
==========================================  =====  ==========  ========

On three cores CI is bound by its CPU time. The 5373 s of CPU take at least
1791 s on three cores, and the flow lane waits 501 s for the bench.

=======================  ====================  ====================
cores                    before                after
=======================  ====================  ====================
3, measured              3288 s (54.8 min)     2534 s (42.2 min)
8, estimated             2240 s (37 min)       1270 s (21 min)
15, estimated            2020 s (34 min)       1200 s (20 min)
=======================  ====================  ====================

The estimates take the bench as 310 s + 2622 s / cores, fitted to its two
measured runs (1184 s on three cores, 1621 s on two), the flow stages and
the small checks as measured alone, and the early sign-off as 400 s from
seven cores on and 335 s from fourteen (nine sessions of about 65 s in two
waves or one, then the longest audit, 238 s). From eight cores on, step 1 is
set by the flow lane (868 s) and not by the bench, so the chain of synthesis,
floorplan, grid, global placement and the longest audit is the floor of this
order. CI reaches 20 minutes only with a shorter flow, of which synthesis is
453 s on one thread.

Not checked
-----------

No run had more than three cores, so the figures for eight and fifteen are
estimates, and the two-slot flow lane (simulations beside synthesis) did not
run on the design. The sign-off starts a wide tool run once one of its cores
is free, so its Verilator compile can exceed its ``-j`` for a few minutes. At
``-j 2`` four tool processes were seen running at once for about 4 minutes.
The machine ran other flows during both measurements, so the same stage
varied between them (synthesis 453 s alone and 512 s in the run).
