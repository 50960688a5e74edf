Run throughput_2: the filter's answer credits and the ingress credit loop
=========================================================================

Why: the workload run missed two throughput targets, the ingress rate
(8.02 link cycles per flit against at most 8) and the filter rate (1.006
cycles per port operation against 1).

The bench was built as the sign-off builds it, with a probe bound into the
testbench in a scratch folder only. The probe matches each request credit
returned on ``lrx_crd`` to the header that used it, counts the cycles of the
filter window in which the filter port did nothing, and times each answer
place from the packer's take to the filter. The sign-off's workload run
passes no seed, so the testbench takes seed 1; the other runs add
``+seed=2`` to ``+seed=4`` (the testbench seeds ``$urandom`` with it), with
``+verilator+seed+1`` as in the sign-off.

Filter
------

Cause: the packer gave answer places back to the filter one a cycle, three
registers after its take (the taken count, a count of places owed, then the
credit bit). It can take two answers a cycle, so after a burst the places
came back late, and the filter stopped on ``ans_room``. A place reserved at
F0 was free for F0 again after eight cycles at best, which is exactly the
eight answer places, so any wait in the packer stopped the filter. Every idle
port cycle of the filter window in the four runs had ``ans_room`` low.

Fix: ``ans_credit`` is now a two-bit count, registered straight from the
packer's taken count, and the filter subtracts it from its used places. The
register replaces the first of the three old ones on the same net. A place
now reaches the filter one cycle after its take (3.0 cycles on average
before, 5 at most), so the loop from F0 back to F0 is six cycles. The rule is
in the plan (Snoop filter).

The filter figure did not follow the idle cycles. The testbench counts an
operation when its message is seen at a port, so the count in the
3,000-cycle window moves by about 20 either way (one window counted 3,026),
and requests that a held request squashes are issued again and use port
cycles that are not counted (17 to 40 squashes a window). Over seeds 1 to
16 the figure averaged 1.0063 before and 1.0024 after, and was at most
1.000 on 1 and on 6 of the 16 seeds. The idle port cycles summed over the 16
windows fell from 206 to 12. On the sign-off's seed the figure went from
1.006 to 1.007, so the target is still reported as missed.

Ingress
-------

The request credit round trip, from the beat that carries the header to the
edge at which the host sees its credit again, averaged 9.5 cycles (8 at
least). The fixed 8 are the decode register, the queue write, two
synchronizer stages and the take in the emulator domain, two stages back,
the ``lrx_crd`` register and the host's sampling edge. The rest is a header
with a line waiting two cycles for its data (0.8 on average over all
headers) and the wait for a slot on etx (0.7). Every cycle that the ingress
lost began a flit with no request credit left and only requests queued.

Only the decode register can leave the loop, and only for headers without a
line, because a header with a line must not enter its queue before its last
data slot reaches the line buffer. Trials in scratch copies, seeds 1 to 4
(the depth trials change the top's default and the testbench's copy of it):

=============================================== ============================ ==============
Trial                                           ingress cycles per flit      round trip
=============================================== ============================ ==============
frozen RTL                                      8.02, 8.02, 8.03, 8.03       9.51
filter fix only (kept)                          8.02, 8.03, 8.04, 8.02       9.50
and headers without a line from the decode      8.04, 8.03, 8.03, 8.04       9.44
every header from the decode, line order broken 8.02, 8.01, 8.01, 8.02       8.52
and one synchronizer stage each way             8.00, 8.02, 8.02, 8.01       6.51
and ``lrx_crd`` not registered                  8.00, 8.00, 8.01, 8.00       5.54
depth 12, frozen RTL                            8.01, 8.01, 8.01, 8.00       9.52
depth 32, frozen RTL, seeds 1 to 8              8.01, 8.00, 8.00, 8.00,      9.5
                                                8.01, 8.01, 8.01, 8.01
=============================================== ============================ ==============

Writing headers without a line from the decode saved 0.1 cycles, since those
headers then waited the cycle for etx, and lost as many cycles as before, so
it was not kept. The trials below it break the line order or the crossing
rules and only show the sensitivity. At depth 32 the request credits never
fell below 16, and the cycles still lost were flits that the host could not
start because it had no message queued. The workload's host offers the link exactly its
capacity, so the figure lands on 8.00 or 8.01 by the seed whatever the
credits. The ingress target stays open, and the plan (Sizes) now gives the
breakdown.

Results
-------

``signoff run signoff/csa.toml --only lock,design,bench`` after the change:
design and bench pass (18 of 18 items), with
``bench_ingress_cycles_per_flit=8.02 bench_egress_cycles_per_flit=8
bench_filter_cycles_per_op=1.007 bench_snoop_miss_latency_cycles=17``.
``--only coverage,mutants`` passes as well, with 29 of 30 and 18 of 20
mutants caught and no survivor in the changed code.

==== ============== ============== ================= ================= ==================
Seed ingress        filter         idle port cycles  request round     answer place to
     before, after  before, after  before, after     trip before,      filter before,
                                                     after             after
==== ============== ============== ================= ================= ==================
1    8.02, 8.02     1.006, 1.007   13, 1             9.52, 9.52        3.0, 1.0
2    8.02, 8.03     0.999, 1.013   7, 0              9.50, 9.49        3.0, 1.0
3    8.03, 8.04     1.006, 1.010   10, 1             9.49, 9.48        3.0, 1.0
4    8.03, 8.02     1.015, 1.001   14, 0             9.53, 9.52        3.0, 1.0
==== ============== ============== ================= ================= ==================

Not checked: the timing of the new ``ans_credit`` register and of its path
to the filter (no synthesis was run), the gate-level runs, and the message
and pipeline models, which hold no answer places. The request-out credits
(``rqo_credit``) still return one a cycle. No filter idle cycle in the runs
was due to them.
