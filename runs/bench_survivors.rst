Bench: the survivors of the mutation check on the repaired link reset
=====================================================================

With the link-reset run passing on commit 848492d, the sign-off's mutation
check judges the bench again::

   signoff run signoff/csa.toml --only design,bench,mutants --out build/so_base -j 4

   FAIL  mutants      2 of 3 items passed, 1190 s
        fail pending/*: nothing fails under the pending row csa:mutants: remove the row
        note: survivor 11 (all): rtl/csa.sv:428: 'given_tag.queue == TAG_ESNP' stuck at 0, in the logic of u_esnp_queue.rd_give_valid
        note: survivor 23 (all): rtl/csa_link_tx.sv:308: bit 4 of a constant inverted in 'resolve_tag = resolve_tag | req_tags[i];', in the logic of u_link_tx.resolve_tag (Yosys's $mux, pin A, bit 4 of 6)
        note: survivor 33 (all): rtl/csa_snoop_filter.sv:1598: 'write_set == request_held_set' inverted, in the logic of u_snoop_filter.wake
        note: survivor 94 (control): rtl/csa_snoop_filter.sv:1464: bit 11 of 'track_txn[track_slot] <= insert_txn' inverted as the condition of 'track_txn[track_slot] <= insert_txn', in the logic of u_snoop_filter.track_txn (Yosys's $bwmux, pin S, bit 137 of 192)
        note: survivor 103 (control): rtl/csa_snoop_filter.sv:1462: 'insert_valid && !insert_place' stuck at 1, in the logic of u_snoop_filter.track_line

That is 27 of 30 (90%) over all modules, with 4 more proved equivalent,
and 18 of 20 (90%) in control logic. Each survivor was read from the
mutated netlist in the check's output folder. Survivors 11, 23, 94 and 103
were rebuilt as changes of the RTL in a scratch copy in the build folder,
selected by plusargs in one bench build (Verilator 5.046, the sign-off's
command line). The worktree's RTL was not changed.

Survivors 11 and 23: the given event of a back-invalidation
-----------------------------------------------------------

When an answer takes the data of a write-back that waits in the packer's
request output, the packer reports the write-back's egress queue entry as
given once the answer has left. A message replayed after a link reset that
carries this mark passes the filter as CLEAN_EVICT. Survivor 11 drops the
event for the egress snoop queue, where a BI_ACK waits. Survivor 23 sets
bit 4 of the tag whenever the write-back is not in place 0 of the request
output, which turns the snoop queue (2) into the response queue (3), and the
event is dropped as well.

At the ports, a back-invalidation's write-back whose data an answer carried
before a link reset leaves after the reset as DIRTY_EVICT with the same data
again. The interface specification (Resets, link_rst_n alone) requires
CLEAN_EVICT. The bench tested this only for the model's own DIRTY_EVICT,
whose entry is in the egress request queue.

The new case ``carried_back_inval_replayed`` in the link-reset run fills set
54 with four modified lines, withholds ltx request credits, and lets the
model read a fifth line of the set. The model answers the BI_INV with data,
the write-back waits, and the host snoops the victim, which the adapter
answers RSP_I with the write-back's data. After a link reset and recovery
the write-back must leave as CLEAN_EVICT without data.

Survivors 94 and 103: the request tracker
-----------------------------------------

A new tracker entry is taken at ``track_slot``, the lowest free entry, or
entry 0 when all 16 are in use. Survivor 103 writes ``track_line`` at that
slot in every cycle, so with a full tracker entry 0 takes the line of
whatever passes F3. Survivor 94 loads bit 5 of entry 11's txn from the
operation in F3 in every cycle in which entry 11 is not written, and keeps
it when the entry is written, which matters once 12 reads are tracked. In
both the grant of the damaged entry no longer matches it, so the entry is
never freed, its line stays tracked, and the tracker has 15 entries from
then on. The interface specification (Model requests and evictions) gives
the tracker 16 entries, frees an entry on the read's grant, and lets a read
wait only while all 16 are in use. No directed run filled the tracker, and
the workload keeps at most 12 reads outstanding, so no run caught the txn
bit of entry 11 either.

The new case ``tracker_full`` in the order run has the host hold the grants
of 16 reads in separate sets. All 16 must reach the host, and a seventeenth
read must wait for 300 cycles. The grants are then released, and the next
round must again find room for 16. The waiting read's txn differs from the
tracked reads' in every bit above bit 3 (0x55x and 0xAAx, swapped in the
second round), and a third round checks the room left by the second.

Results of the new cases
------------------------

============ ============ ==================================================
Build        Run          Result
============ ============ ==================================================
design       reset_link   BENCH PASS (5.5 s in the scratch build)
design       order        BENCH PASS (3.5 s in the scratch build)
survivor 11  reset_link   fails at 20,129.25 ns: ``ch0 op 04 txn 2ed addr
                          18261d40d80 +data ... on ltx is not the model's
                          next request``, then erx line credits over
                          their 64 places
survivor 23  reset_link   the same failure at the same time
survivor 94  order        fails at 14,943.25 ns: ``request tracker full,
                          round 2: 15 of 16 reads reached the host``
survivor 103 order        fails at 14,524.25 ns (round 1) and 17,884.25 ns
                          (round 2), 15 of 16 reads
============ ============ ==================================================

The link-reset and order runs were also run on seeds 2 and 3 in the scratch
build. They pass on the design, and each of the four survivors fails on them
with the same message, within 110 ns of its seed 1 time. Survivor 23 is
caught only while the write-back is not in place 0 of the request output.
The place follows from the requests since the last link reset, and it was
not 0 on seeds 1 to 3.

Survivor 33: the wake of the held request
-----------------------------------------

Survivor 33 inverts the set compare of the held request's wake. The held
request is then retried after a row write of any other set, and not after
one of its own. The flag that the wake sets is also set while no request
is held, and a request that holds later is retried at once. A row write of
the held request's own set issues it beside the write (``grant_beside``)
without the wake, so the design needs this wake only where that grant is
refused: while a drain after an emulator reset is ready, with fewer than two
free places in the request output, or with a retry already in flight. The
other wakes (the victim's release, a freed tracker, responder or wait-list
entry, a response while the request waits for an answer) are unchanged.

Run mutant_30 argued this mutant (then survivor 30 at line 1327) to change
only timing. The filter has changed since, with placements after a link
reset, the request's wait for an answer of its line, and the deeper egress
queues, so the argument was checked again in the same way. A second copy of
``csa``, with renamed copies of ``csa.sv`` and ``csa_snoop_filter.sv`` and
the compare inverted, was bound beside ``dut`` on the same inputs in a
scratch copy of the bench. Every output was compared at the falling edge of
its clock (the data only while valid), and probes counted the held requests
and how they were issued.

=============================== =========== ============== =========== ============
run                             output      held requests  grants      retries of a
                                differences committed      beside      held request
=============================== =========== ============== =========== ============
workload                        from 1,070  (diverged)     (diverged)  (diverged)
miss_latency                    0           0 / 0          0 / 0       0 / 0
slow_emu, emu_ns=4              0           13 / 13        13 / 13     5 / 6
reset_link                      0           46 / 46        26 / 26     69 / 70
reset_emu, seed=34              0           31 / 31        22 / 22     23 / 23
reset_cfg                       0           19 / 19        16 / 16     15 / 15
csr                             0           4 / 4          4 / 4       0 / 0
order                           0           13 / 13        7 / 7       12 / 13
writeback                       0           7 / 7          7 / 7       1 / 1
stalled_model                   0           7 / 7          3 / 3       13 / 13
pipeline                        0           36 / 36        34 / 34     11 / 6
writeback, emu_ns=3, seed=2     0           9 / 9          10 / 10     1 / 1
=============================== =========== ============== =========== ============

The pairs are design / mutant. In the eleven runs without differences every held request
was released in the same cycle by both copies. One row write of a held
request's own set found the request output without room (reset_cfg, link
cycle 2,475), and the mutant's request was woken in the same cycle by
another event.

In the workload run the copies part at link cycle 1,065. A row write of
another set had set the mutant's retry flag while no request was held, so
when a request held, the mutant issued it again in the cycle in which the
design took a host snoop::

   dual: link cycle 1065, held 1/1 retry 0/1 ... grants snoop model request done drain beside 100000 / 001000
   dual: link cycle 1067, held 1/1 retry 0/0 ... grants snoop model request done drain beside 000000 / 100000
   dual: first difference on lrx_crd at 1069.750 ns, link cycle 1070

The snoop was decided two cycles later, and its lrx credit and its delivery
on etx moved with it. From then on the second copy gets inputs paced by the
first copy's credits, so its later differences, and an assertion of its
egress request queue at 3,154 ns, say nothing about the mutant. Run alone in
the sign-off's mutant build (``+signoff_mutant=33``), the workload run passes
with ingress and egress at 8.00 as without a mutant, and only the filter
figure moves::

   without mutant:  FIGURE filter_cycles_per_op 0.991   (6053 operations in the window)
   survivor 33:     FIGURE filter_cycles_per_op 0.995   (6030 operations in the window)

The mutant therefore spends port cycles on needless retries and moves
snoop decisions, credits and the order between channels by a few cycles.
The interface specification leaves the order between channels free
(Ordering rules), bounds only the uncontended miss latency, which has no
held request, and the rates of the workload, which stay at 8.00 and under
one port operation per cycle. No check drawn from the specification failed
in these runs. The sequence below, in which the mutant's request gets no
later wake, was found afterwards from the RTL.

Which refusal of the grant beside can lose the wake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a back-invalidation waits for its victim, the wake is only the
victim's own way becoming I (``victim_free``), which the mutant leaves as it
is. A request cannot hold during a reset or the table clear. That leaves
three refusals:

* A drain that is ready is granted in the same cycle, and its RSP_I frees
  its responder entry three cycles later, which wakes the request in both
  copies.
* A retry in flight was issued before the write and reads the written row
  through the bypasses of F2 and F3, so it decides on the new row.
* A full request output. Requests fill at most seven of its eight places,
  and the held request's own reservation is one of them. When it is issued
  at most six places are counted for the requests ahead of it, and nothing
  behind it takes a place while it is held. The places come back one a
  cycle, from the third cycle after a header is placed. The row write that
  frees the way comes at least six cycles after the write-back's last data
  slot, and by then the write-back's own place, or one of a header placed
  before it, is back. A seventh place at that write therefore needs two
  things. The read must be issued after the write-back's place is back and
  before its last data slot, which only a stall of ltx_ready between the two
  allows. A BI_ACK must also be decided after the read's issue. The BI_ACK
  of an open back-invalidation belongs to the held request, whose wake is
  then ``victim_free``, so only a BI_ACK that no back-invalidation expects
  will do, and only a link reset leaves one.

The directed case ``read_waits_full_output``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case runs in the link-reset run, after ``marks_full``. Set 91 holds four
clean lines, and a read of a fifth is held for a back-invalidation, whose
BI_INV the model keeps unanswered across a link reset. After recovery set 92
is filled by an owned and modified line and three reads whose grants the
host holds, and the adapter's ltx request credits are used up. The model
then sends a DIRTY_EVICT of the owned line, CLEAN_EVICTs of six clean lines
in sets 93 to 98, and a read of a fifth line of set 92. With ltx_ready low,
the adapter's answer to a snoop miss starts a flit, and its empty beats fill
the packer's five places. The host returns one request credit and raises
ltx_ready for one cycle, so the packer places the write-back's header and
first data slot and stops again. The read is issued once the header's place
is back and is held, because every way of set 92 is L or tracked. The model
now answers the old BI_INV, and its CLEAN_EVICT takes the seventh place.
When ltx_ready rises the last data slot leaves and the row write frees the
way, with one place of the request output free. The host then returns its
request credits, and the read must reach ltx within 200 link cycles.

The interface specification (Model requests and evictions) lets a read wait
while every way of its set is L or tracked, and a DIRTY_EVICT's way becomes I
once its last data slot has been sent. From then on the read is an operation
that waits, and the filter performs one port operation every link cycle
while operations wait (Throughput and latency). The 200 cycles leave room
for the seven headers ahead of the read to leave. The design needs 18.

A probe in the scratch build showed the held set (5c) and the refused grant
beside the write, in the design and in the mutant::

   design:  cyc 23900 hold set 5c retry 0 rqo_used 7 room 0
            cyc 24003 write set 5c held 5c beside 0 room 0 used 7 drain 0 inflight 0 victim 0 wake 1 retry 0
            cyc 24062 retry issued held 5c used 6
   mutant:  cyc 23900 hold set 5c retry 0 rqo_used 7 room 0
            cyc 24003 write set 5c held 5c beside 0 room 0 used 7 drain 0 inflight 0 victim 0 wake 0 retry 0
            cyc 24262 wake (no write) held 5c

In the mutant the read waits until the grants of the three reads are
released after the check, whose tracker entries then wake it.

=========== ====== ==========================================================
Build       Seed   Result of the link-reset run
=========== ====== ==========================================================
design      1      BENCH PASS, the read reached ltx 18 cycles after the
                   request credits
design      2, 3   BENCH PASS, 18 cycles on each seed
survivor 33 1      fails at 24,254.25 ns: ``the read of line 124f1ba15c
                   did not reach ltx within 200 cycles of the request
                   credits``, and nothing else fails
survivor 33 2, 3   the same single failure at 24,295.25 ns and 24,353.25 ns
=========== ====== ==========================================================

Survivor 33 was rebuilt as a change of line 1598 of a scratch copy of the
RTL in the build folder (``!=`` for ``==``) and the bench was built from it
with Verilator 5.046 and the sign-off's options at ``-O0``. The design runs
on seed 1 come from the sign-off's own build, and seeds 2 and 3 from the same
binary.

The sign-off on commit f5b97f4, with 3 jobs, took 261 s::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        18 of 18 items passed, 258 s
   figures: bench_ingress_cycles_per_flit=8 bench_egress_cycles_per_flit=8 bench_filter_cycles_per_op=0.991 bench_snoop_miss_latency_cycles=17

The case adds 1,402 ns to the link-reset run. The times are CPU seconds of
the sign-off's binaries, taken on a machine with a load average of 13, as the
lowest of five repetitions for the link-reset run and of three for the sum
of the twelve runs. Runs whose code did not change moved by up to 60%
between repetitions, so the sums differ mostly by load.

========================== ============ ============
Item                       6a7d7aa      f5b97f4
========================== ============ ============
reset_link, simulated      24,788 ns    26,190 ns
reset_link, CPU            3.70 s       3.86 s
twelve runs, CPU           21.5 s       25.6 s
bench runs passing         12 of 12     12 of 12
========================== ============ ============

Not checked: the sign-off's mutation check was not run, so survivor 33 as
the check builds it (in the netlist that Yosys reads) has not met the case
yet. The case was not run on seeds above 3, and coverage was not run.

Sign-off
--------

The same command on commit e91dbf3, with 3 jobs, took 1,310 s::

   FAIL  bench        18 of 19 items passed, 420 s
        fail pending/run/test=reset_link: nothing fails under the pending row csa:bench:run/test=reset_link: remove the row
   FAIL  mutants      2 of 3 items passed, 1306 s
        fail pending/*: nothing fails under the pending row csa:mutants: remove the row
        note: survivor 33 (all): rtl/csa_snoop_filter.sv:1598: 'write_set == request_held_set' inverted, in the logic of u_snoop_filter.wake

The two failures are the pending rows of the link-reset run and the mutation
check, which nothing fails under any more. All twelve runs pass, in 28.7 s
of simulation together (27.5 s before), with the order run at 3.4 s and the
link-reset run at 4.1 s.

============================ ============== ==============
Item                         848492d        e91dbf3
============================ ============== ==============
mutants, all                 27 of 30, 90%  29 of 30, 96.7%
mutants, control             18 of 20, 90%  20 of 20, 100%
survivors                    11, 23, 33,    33
                             94, 103
bench runs passing           12 of 12       12 of 12
bench_filter_cycles_per_op   0.991          0.991
============================ ============== ==============

Survivors 11 and 23 are now caught by the link-reset run, and 94 and 103 by
the order run. The rows csa:bench:run/test=reset_link, csa:mutants and
csa:coverage in signoff/pending are left as they are, and coverage was not
run.

Not checked: no gate-level run, survivor 23 at place 0 of the request
output, the new cases on seeds above 3, and coverage.
