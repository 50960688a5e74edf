Run filter_rate: the filter's uncredited port cycles
====================================================

Why: the workload run measured 1.011 filter cycles per operation on the
sign-off's seed (1.008, 1.006 and 0.999 on seeds 2 to 4), against the goal
of one port operation per link cycle.

The bench was built as the sign-off builds it, and a probe was bound into a
scratch copy of the testbench only. In each cycle of the 6,000-cycle filter
window it classed the port's use (row write, lookup by source, idle), and for
each operation in F3 it recorded the decision: a held request and the reason
it waits, a request or response that writes no row, and the requests killed
in F0 to F2. The runs were ``bench +verilator+seed+1 +test=workload
[+seed=N] +period_ns=1`` from the project's root, as in runs/bench_seeds.rst.

The measurement
---------------

The figure divides the window's 6,000 cycles by the listed operations of the
messages that lrx and erx accept in the window (interface specification,
Throughput and latency). A repeated operation earns nothing. The probe counted
the same listed operations for the decisions that F3 made inside the window.
The two counts differ by 1, 1, 3 and 2 operations on seeds 1 to 4, so the
window's edges are not the cause and the measurement was left as it is.

Cause
-----

The port was busy in every cycle of the window on seed 1 (0, 1, 2 and 1 idle
cycles on seeds 1 to 4). Seed 1 used the 6,000 cycles as follows::

   PROBE lookups snoop 3807 resp 275 req 866 wb 29 drain 0; retries issued 71
   PROBE writes snoop 0 resp 200 req 747 wb 29 bi 47
   PROBE squashed f0 22 f1 13 f2 0
   PROBE holds 71 (r1 24, L 0, tracker 0, wb wait 0, full set 47), bi 47
   PROBE f3 snoop 3806 (from wb 0) resp 228 (no write 73) biack 47 (data 2) req commit 761 (no write 15) wb 29 (no write 0)

Three kinds of port cycle carry no listed operation:

* A request that finds its set full takes four port cycles: the lookup that
  holds it and chooses the victim, the row write that marks the victim L,
  and, once the back-invalidation has freed the way, a second lookup and the
  row write that allocates. The specification lists two. There were 47 such
  requests, so 94 cycles.
* A request for a line with a forwarded snoop outstanding is held in F3 and
  looked up again when it is woken. Each held lookup is repeated work: 24
  on seed 1, of which 13 were retries that held again.
* When a request holds, the younger requests in F0 to F2 are killed and
  issued again: 35 lookups.

Against these 153 cycles the listing credits two operations to every
response and request, also where no row is written: 73 responses that left
their way's state unchanged, 15 requests that wrote no row, and 2 BI_ACKs
with data, whose row write comes with the end of the write-back and is
counted there. Those are 90 operations more than the port spent, so the
6,000 busy cycles carry 5,937 listed operations. The decisions in F3 list
5,936 (one row write fell after the window), and the bench counted 5,935.

============================================= ====== ====== ====== ======
seed                                          1      2      3      4
============================================= ====== ====== ====== ======
requests that found their set full (2 each)   47     44     37     28
lookups of requests held for a snoop          24     16     16     19
squashed lookups                              35     31     27     14
cycles without a listed operation             153    135    117    89
operations listed but not spent               90     86     79     97
idle port cycles                              0      1      2      1
listed operations of the decisions in F3      5,936  5,951  5,962  6,006
listed operations counted by the bench        5,935  5,952  5,965  6,004
filter cycles per operation                   1.011  1.008  1.006  0.999
============================================= ====== ====== ====== ======

The figure follows the number of back-invalidations in the window. The
squashes are less than a quarter of the uncredited cycles, and removing them
alone left the sign-off's seed at 1.002 (trials below).

Fix
---

Two changes in ``csa_snoop_filter``, both in when the filter issues a
request, not in what F3 decides:

* F0 gives a request the port while another request is in F1 to F3 only
  when no snoop or response is ready (``request_first``). A request issued
  behind another one is squashed if that one holds, so it now takes only a
  slot that would otherwise stay idle. With snoops always waiting in the
  window, no lookup was squashed.
* A held request woken by a row write of its own set, which for a
  back-invalidation is the write that frees the victim, is issued beside that
  write (``grant_beside``), with no macro read. Its F1 register takes the
  written row (``last_row``) in place of the macro output, and the bypasses
  from later writes apply as for any lookup. A request that allocates after a
  back-invalidation spends three port cycles instead of four.

A request held for a forwarded snoop still costs its held lookups, and a
back-invalidation still costs one cycle that the specification does not
list (the row write that marks the victim L). The F1 register gained a
128-bit select and one flop, and the F0 select gained the request term.

Trials
------

Each change was also built alone in a scratch copy, on seeds 1 to 4:

===================================== ====== ====== ====== ======
RTL                                   1      2      3      4
===================================== ====== ====== ====== ======
frozen                                1.011  1.008  1.006  0.999
no request behind a request in flight 1.002  0.996  0.999  0.999
held request beside the write only    0.998  0.995  1.000  1.000
both (kept)                           0.991  0.993  0.993  0.993
===================================== ====== ====== ====== ======

Neither change alone meets the goal on every seed, so both were kept.

After the change, seed 1 (probe on the scratch build of commit 9bb3deb)::

   PROBE lookups snoop 3948 resp 270 req 763 wb 27 drain 0; retries issued 16
   PROBE writes snoop 0 resp 200 req 726 wb 27 bi 39
   PROBE squashed f0 0 f1 0 f2 0
   PROBE holds 61 (r1 22, L 0, tracker 0, wb wait 0, full set 39), bi 39

============================================= ====== ====== ====== ======
seed                                          1      2      3      4
============================================= ====== ====== ====== ======
requests that found their set full (1 each)   39     36     39     36
lookups of requests held for a snoop          22     37     20     26
squashed lookups                              0      0      0      0
operations listed but not spent               92     109    94     101
idle port cycles                              0      0      3      1
listed operations of the decisions in F3      6,038  6,045  6,040  6,046
listed operations counted by the bench        6,056  6,042  6,044  6,044
filter cycles per operation                   0.991  0.993  0.993  0.993
============================================= ====== ====== ====== ======

Requests that wait behind a request in flight now end the window queued
more often, so the window's edges move the count by up to 18 operations
(seed 1). The decisions in F3 alone give 0.994 on seed 1.

Bench change
------------

The sweep below first failed reset_link at seed 19::

   BENCH FAIL at 2322.250 ns, link cycle 2323: ch0 op 03 txn 0cc addr 9fdb04015c0       attr 422f8ad0a33df6d1 on ltx is not the model's next request (next ch0 op 02 txn 0c4 addr cfb4c40d5fc       attr 426a68251ffbd80f)

The model's DIRTY_EVICT of line 27f6c10057 (txn 0c7) was taken on erx at
2035.6 ns and waited among the staged requests behind a held RD_OWN. The
filter chose the line, still O, as that request's victim. The model answered
the BI_INV with BI_ACK and the line's data (txn 0cc), as the interface
specification requires of the first answer after a DIRTY_EVICT, and the
BI_ACK left the filter as the back-invalidation's DIRTY_EVICT. A host snoop
of the line, then L, was answered RSP_I with that write-back's data at
2168 ns, and the write-back left as CLEAN_EVICT (Snoop filter behaviour,
Host snoops). The model's own DIRTY_EVICT later found its line I and also
left as CLEAN_EVICT. The design was right. The testbench charged the answer
to the first DIRTY_EVICT of the line in its list of model requests, whose
data it had already marked as given to the BI_ACK, and so kept expecting the
back-invalidation's write-back with data. While a back-invalidation's
write-back of a line waits, the model's DIRTY_EVICT of the line cannot pass
the filter, because the way is L. The testbench now passes over a DIRTY_EVICT
whose data has gone and charges the answer to the back-invalidation's
write-back.

The check still fails on a wrong design. A scratch copy of the packer that
keeps a write-back's data after an answer has taken it fails reset_link seed
19 with the new testbench at link cycle 2323 (``ch0 op 04 txn 0cc ... +data
... is not the model's next request``), while the old testbench passes that
point and fails only at link cycle 2378 on a credit count.

Checks
------

All on commit eb25050 (the change, the bench change and the merge of the
stripped-answer fix) unless named otherwise. Its RTL, testbench and models
are those that this run leaves.

* ``signoff run signoff/csa.toml --only lock,design,bench --out
  build/signoff/bench_f -j 2``: design 14 of 14, bench 18 of 18,
  ``bench_filter_cycles_per_op=0.991``. The lock check did not apply in this
  checkout.
* The workload from that build on seeds 1 to 8 (command above): 0.991,
  0.993, 0.993, 0.993, 0.990, 0.992, 0.995 and 0.994. Ingress and egress
  8.00 on each, snoop miss latency 17.
* The same binary over the seeds of run bench_seeds, two runs at a time:
  reset_emu and slow_emu +emu_ns=4 at seeds 1 to 60, and the other ten runs
  of the bench at seeds 1 to 20. All 320 runs pass.
* ``--only lock,design,bench,coverage --out build/signoff/coverage_f -j 2``:
  98.4% of lines (2,442 of 2,482) and 97.7% of branches (882 of 903). No
  new line is uncovered.
* ``--only lock,design,bench,mutants --out build/signoff/mutants_f -j 2``
  (1,446 s): 27 of 30 (90%, 5 more proved equivalent) and 19 of 20 in
  control (95%). Survivors 31, 34 and 99 (``u_egress_lines.rd_hold``, 98
  before) are those argued in run bench_seeds. Survivor 30 is new and is
  described below.
* ``make -C models model THREADS=2``: all nine configurations pass (18 min).
  The pipeline model has 1,608,624 states against 1,607,264 without the
  retry beside a write, and the two-set and two-way configurations are
  unchanged (5,349,327 and 10,606,458 states), because neither has a
  back-invalidation. ``make -C models findings THREADS=2`` finds every
  counterexample, with the new replay ``pipeline_retry_reads_macro`` (the
  retry reads the macro instead of the written row): ``lookup does not see
  the newest row``. The two-way pipeline configuration took 283 s on two
  threads, close to the five minutes that the models are held to.
* ``make place FLOW=build/flow_f THREADS=4`` on commit 9bb3deb (before the
  merge), 39 minutes.

Survivor 30 inverts the compare of ``write_set`` with the held request's set
in ``wake``, so a held request is woken by a row write of another set and not
by one of its own. A write of its own set still issues it beside that write,
through ``grant_beside``, which the mutant leaves alone. That grant misses
only during a reset, which drops the held request, while a retry is already
in flight, which then takes the write through the bypass, or without two
request places. A request held on an L line gave its place back when it
held, and nothing passes the filter behind it to take one, so the places are
there when the write-back's end frees the line. Requests held for other
reasons are woken by the events that free them, which the mutant does not
touch. The mutant therefore changes only which writes retry a held request. A
scratch build measured 0.991, 0.993, 0.992 and 0.992 on seeds 1 to 4 (0.991
to 0.993 without it), and it passes every run of the bench. No check from the
specification can catch it, so no test was added, and it stays a survivor.

Run mutant_30 then looked for the mutant at the ports. A copy of ``csa`` with
the mutant ran beside the design on the same inputs in the twelve runs of the
sign-off, and in directed scenarios at the corners: an eviction and a read of
its line behind 0 to 6 reads in the request output, and a drain of forwarded
snoops after an emulator reset, held up by ltx snoop credits while the held
read's write-back left. The grant beside the write never lacked request
places when the write alone could wake the request. It also misses when a
drain takes the port in the cycle of the write, which the paragraph above
leaves out. The mutant's request is then woken by the drained entry's
release and issued 3 cycles later. Every held request was released in the
same cycle by both copies in the twelve runs, and the only output
differences (writeback at emu_ns=3, seed 2) were snoop credits returned one
or two cycles apart after a needless retry took the port. The interface
specification bounds neither, so survivor 30 stays, with no test added.

Results
-------

=========================================== ============================ ============================
figure                                      before                       after
=========================================== ============================ ============================
filter, cycles per operation, seed 1        1.011 (ccb404e)              0.991 (eb25050)
seeds 2 to 8                                1.008, 1.006, 0.999, 0.999,  0.993, 0.993, 0.993, 0.990,
                                            1.004, 1.006, 1.008          0.992, 0.995, 0.994
squashed lookups in the window, seed 1      35                           0
port cycles of a request after a            4                            3
back-invalidation
ingress, egress, link cycles per flit       8.00, 8.00                   8.00, 8.00
snoop miss latency                          17                           17
bench, sign-off items                       18 of 18                     18 of 18
coverage, lines and branches                98.4% / 97.8%                98.4% / 97.7%
mutants, all and control                    28 of 30, 19 of 20           27 of 30, 19 of 20
cells from synthesis                        120,446                      121,891
setup at placement, SS, func and capture    +29.7 ps                     +28.9 ps
setup before repair at placement            -535.7 ps                    -661.1 ps
hold at placement, FF                       +9.5 ps                      +9.9 ps
cells after placement, taps included        121,854                      122,931
SLVT after placement                        6.1%                         6.0%
design area after placement                 22,503 um2                   22,578 um2
=========================================== ============================ ============================

The placement figures before are those of run rtl_txpath. The worst path
after repair is in the packer (``u_link_tx.ans_dec1[0]`` to ``p1_hdr[226]``,
+28.9 ps, 28 cells). Before repair the worst endpoint is now the filter's F1
register (``u_snoop_filter.f1_op[109]``, -661.1 ps, against
``u_snoop_filter.u_responder.order_rd[0]`` at -535.7 ps before), which the
F0 select feeds; that path was not traced further. Repair brings the
filter's F0 paths to +30.3 ps at worst, the repair margin.

Synthesis gave 1,445 more cells (1.2%), of which one is a flop. The frozen
RTL synthesised again by ``make synth`` in a scratch copy gave 120,446
cells, as before, so the difference comes from the change. The 128-bit
select before the F1 register needs about 128 cells, and the rest was not
traced to a unit.

A second form of the change selected the write-back completion's operation
by its own grant and gave F1 the staged request otherwise, so that the
request grants no longer steered the select of the operation that F0 hands
to F1 (commit 8cdfe3f, on the merged RTL). The ports are the same, and the
sign-off's bench and the workload on seeds 1 to 8 gave the same figures.
``make place FLOW=build/flow_f2 THREADS=2`` (46 minutes) gave:

=========================================== ================== ==================
figure                                      flow_f (kept)      flow_f2
=========================================== ================== ==================
cells from synthesis                        121,891            120,117
setup before repair at placement            -661.1 ps          -712.1 ps
setup at placement, SS, func and capture    +28.9 ps           +14.6 ps
rounds of repair                            3                  4
cells after placement, taps included        122,931            123,292
SLVT after placement                        6.0%               7.1%
design area after placement                 22,578 um2         22,690 um2
=========================================== ================== ==================

The worst path of flow_f2 runs 40 cells from ``u_snoop_filter.snoop_empty``
into ``f1_op[126]``, and five more F0 paths stay under the repair margin, so
the first form was kept (commit 82cdbc3 reverts the second). The synthesised
cells of flow_f2 include the merged packer fix, which run rtl_batch_2
synthesised at 135 cells above the freeze.

Not checked: gate-level simulation, equivalence, crossings and timing
after the clock tree (they need the flow's later stages), and the flow on
the merged RTL, whose packer change rtl_batch_2 synthesised at +135 cells.
The request rate that the filter gives the model while snoops flood it was
not measured beyond the bench's busy-filter run, which passes.
