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
  looked up again when a responder entry is freed. Each held lookup is
  repeated work: 24 on seed 1, of which 13 came after a wake by the freeing
  of another line's entry.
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
squashes alone are about a quarter of the uncredited cycles, so removing
them would leave the sign-off's seed at about 1.005.
