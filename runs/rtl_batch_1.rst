Run rtl_batch_1: the last RTL changes before the second freeze
==============================================================

Why: the whole sign-off signoff_1 and the message model left five faults
that only the RTL or the bench could mend: setup of -23.5 ps on a path of 27
cells in the packer, the ingress and filter rates, a recovery deadlock that
the model had not been asked about, and four surviving mutants. They were
made as one batch, and the RTL is frozen again at commit db3d19c.

The checks below are ``signoff run signoff/csa.toml --only
lock,design,bench,coverage,mutants --out build/signoff/rtl_batch -j 3`` on
commit c24ca7f (RTL of db3d19c, bench with the M8 test folded in), and the
flow's synthesis and placement of that RTL (``make place
FLOW=build/flow4``, the grid and placement scripts of route_2).

Packer resolve path
-------------------

Cause: an answer that hits a write-back still waiting in the request output
takes that write-back's data. The head of the answer output was read by its
pointer, its address compared with all eight request entries, the lowest
match chosen by priority and its line read by index, all in one cycle.

Fix: the address compare of every answer entry with every request entry is
made when the later of the two is written and kept in an 8 x 8 register
array. A one-hot copy of the head pointer selects its row, and the line is
chosen by a one-hot pick and a log2 tree. The ports are unchanged cycle for
cycle (28 million cycles of random stimulus against the old RTL, no
mismatch).

Answer places and the ingress credit loop
------------------------------------------

runs/throughput_2.rst has the study. The answer places now return to the
filter as a count a cycle after the packer's take. The ingress loop's 9.5
cycles are 8 cycles of registers that the crossings need and 1.5 cycles of
waits for line data and etx slots, so the loop was not shortened.

The workload's host offered exactly the link's capacity, so lrx went idle
whenever it had nothing queued, and the rate measured the host. The host now
keeps at least two snoops and two requests waiting, and the bench counts
filter operations per message as the specification lists them, from the
messages accepted in the window. The measurement is defined in the
specification (Throughput and latency).

Recovery deadlock (review M8)
-----------------------------

The message model with a host that sends a write-back's GO_WB only after its
own snoop of the line completes, or that returns request credits only after
its snoops complete, deadlocked in recovery: a snoop waited for a place in
the table of marks, marks were freed only at FLUSH_ACK, and FLUSH_ACK waited
behind a held request whose victim waited for that GO_WB. A line is now
marked only while its DIRTY_EVICT waits ahead of the filter, and the mark is
freed when the DIRTY_EVICT passes, so no snoop waits for the table. The
model passes every configuration (messages_link_reset 2,128,748 states,
strict host 1,704,972), and its replays of the old rule still deadlock. The
bench's reset_link run drives both hosts. Before the fix it failed with one
snoop never answered and STATUS.recovery still 1 at 2,000 cycles after
FLUSH, for each host.

Figures
-------

========================================= ================== ==================
figure                                    before (3b8e862)   after (c24ca7f)
========================================= ================== ==================
worst synthesised path into ans_store     23 cells           12 cells
cells from synthesis                      117,101            119,868
setup at placement, SS, func              -1.0 ps (place_9)  -2.0 ps (2 endpoints, snoop filter)
ingress, link cycles per flit             8.02               8.00
filter, cycles per operation              1.006              1.011
idle filter cycles in the window, seed 1  13                 1
snoop miss latency                        17                 17
coverage, lines and branches              98.3% / 97.6%      98.4% / 97.8%
mutants, all and control                  96.7% / 85%        93.3% / 85%
bench, total simulation                                      34.4 s
========================================= ================== ==================

The filter figure still misses. With the bubble gone, what remains is the
filter cycles spent on requests that a held request squashes and that are
issued again, which the specification's count does not credit, and an error
of a few operations at the window's edges. The mutant check drew anew on the
changed RTL. Two survivors (u_esnp_queue.wr_hold, u_egress_lines.rd_hold)
are the ones argued equivalent under the credit rules for the earlier draw,
and three are new (u_snoop_filter.rst_q in done_rd, u_link_tx.req_write in
the compare array, u_esnp_queue.slice_write[4]).

The bench then got two more checks: a DIRTY_EVICT that lands in a reused
place of the request output behind an answer waiting for snoop credits (the
writeback runs), and answers with data in every round of the full egress
snoop queue (order). The mutant check on that bench (bench of commit 718a3fb,
``--only lock,design,bench,mutants``) catches the compare array's and the
queue's mutants: 28 of 30 (93.3%) and 19 of 20 in control (95%). The
survivors are the two argued equivalent before and u_snoop_filter.rst_q,
which leaves the filter's completion pointers unchanged across a link reset;
a completion still waiting then runs on a cleared table, where it finds no
way in L, and only delays the first operations after the clear by a few
cycles, which no port rule of the specification bounds.

Not checked in this run: gate-level simulation, equivalence, crossings and
the size check (they need the flow's netlist), and timing after the clock
tree.
