Run bench_seeds: the bench over many seeds
==========================================

Why: the runs reset_emu and slow_emu failed at seed 9, on the frozen RTL as
on the one before it, while the sign-off's runs passed. Each failure was
followed in the simulation to its cause and judged against the interface
specification.

The bench was built as the sign-off builds it (Verilator 5.046, the
sign-off's cell models), and each run was started as
``bench +verilator+seed+1 +test=NAME +seed=N +period_ns=1`` from the
project's root, three at a time. The RTL is that of commit 85c921a and was
not changed.

Causes
------

slow_emu, seed 9::

   BENCH FAIL at 8308.610 ns, link cycle 8309: back-invalidation of line 33e601062d, which is not in the filter

The model's RD_OWN of line 118111022d was taken on erx at 4192.6 ns and
found set 2d full, with four lines in S. The filter chose line 33e601062d as
the victim at 4209 ns, while the model's RSP_I to a forwarded SNP_INV of that
line (taken on erx at 4196.6 ns) was still on its way. That response then
left the way in L, since a response never changes a way in L (Snoop filter
behaviour). The BI_INV waited in the snoop queue behind a stall of the model
and reached etx at 8308 ns. The reference model took a victim as valid only
if the line had held a way within the last 400 cycles, so the model was
wrong. It now holds the victim to the same span as the check that the set
was full, which reaches back to the oldest request of the set still waiting
(here 4192 ns).

reset_emu, seed 9::

   BENCH FAIL at 5659.250 ns, link cycle 5660: ch0 op 02 txn 170 addr a1798405b25       attr 7eb1663eb8296a5f on ltx is not the model's next request (next none)

An emulator reset was asserted at 5648.9 ns, and the testbench then marks
every expected ltx request optional. The link side saw the reset at
5654 ns, when two headers had already entered the packer's outgoing beats:
the CLEAN_EVICT of a back-invalidation (txn 176), sent at 5656 ns, and the
RD_OWN txn 170, sent at 5659 ns. The testbench looked for the
back-invalidation's write-back among the model's requests first and, finding
no match, threw away every optional request that it passed, so the RD_OWN
found the list empty. The testbench was wrong, because a back-invalidation's
write-back has a place of its own in the packer and may leave ahead of the
requests (Model requests and evictions). Optional requests are now dropped
only when a later request matches. Seeds 16, 31 and 50 failed with the same
message and pass after the change.

reset_emu, seed 19::

   BENCH FAIL at 5443.250 ns, link cycle 5444: snoop ch1 op 42 txn b49 addr 0001c00bef2       attr 7aa6b6991dead680 answered RSP_I, expected RSP_S (filter S, recovery 0)

The model's RSP_S to a forwarded snoop of line 00007002fb was taken on erx
at 5363.6 ns, an emulator reset was asserted at 5375.9 ns, and the response
left on ltx at 5379 ns. The testbench cleared its copy of the filter at the
reset and applied the response afterwards, which set the line to S. An
emulator reset clears the filter table to I and drops every response that
has not passed the filter (Resets), so the adapter's RSP_I to the next snoop
is right and the testbench was wrong. A response taken before an emulator
reset now changes no state in the testbench. Seeds 37 and 57 failed in the same
way, each with an RSP_S taken before the reset and sent after it, and pass
after the change.

Open: reset_emu, seed 34::

   BENCH FAIL at 5536.250 ns, link cycle 5537: ch1 op 51 txn a9c addr 5efe040259a       attr 023d6ef381e087e5: own answer must carry the snoop's txn and attr zero

The model answered a forwarded SNP_INV of line 17bf810096, which it owned,
with RSP_I and the line's data, taken on erx at 5518.6 ns. An emulator reset
was asserted at 5525.9 ns, and the answer left on ltx at 5536.25 ns as RSP_I
without data, but with the model's attr. The packer takes the data off an
answer whose line the reset dropped (``strip`` in ``csa_link_tx``) and keeps
the rest of the model's header. The specification allows only the model's
response unchanged, with its data, or the adapter's own RSP_I, which carries
attr zero (Header format, Opcodes), so the design is wrong here. The RTL is
frozen, so the case stays open, as ``emu_reset_answer`` in the sign-off's
pending list, and the testbench keeps its check.

Results
-------

=================================== ======== =============================== ==============
run                                 seeds    failing before                  failing after
=================================== ======== =============================== ==============
reset_emu                           1 to 60  9, 16, 19, 31, 34, 37, 50, 57   34
slow_emu +emu_ns=4                  1 to 60  9                               none
the other ten runs of the bench     1 to 20  not run                         none
=================================== ======== =============================== ==============

The sign-off's bench (``signoff run signoff/csa.toml --only design,bench``)
passes its 12 runs after the change. The checks that were changed still
fail on a wrong design: the mutants run below catches three mutants with the
ltx request order check, and a scratch copy of the RTL that names a wrong tag
in its BI_INV fails slow_emu at link cycle 1121 with "back-invalidation of
line 38a1420242, which is not in the filter".

The testbench accepts a model request that was inside the adapter when an
emulator reset began as optional on ltx, with no limit in time, because the
specification does not say how soon after the reset such headers are
dropped. In the seed 9 run the last of them left 5 link cycles after the
reset reached the link side.

Mutants
-------

``signoff run signoff/csa.toml --only mutants --out build/signoff/mutants -j 3``
on commit ba2d7bd took 940 s and left the same three survivors as before::

   PASS  mutants      2 of 2 items passed, 940 s
        note: survivor 31 (all): rtl/csa_hdr_queue.sv:101: u_esnp_queue.wr_hold stuck at 0 as the condition of 'wr_hold ? 2'b00 : wr_valid', in the logic of u_esnp_queue.write_take
        note: survivor 34 (all): rtl/csa_snoop_filter.sv:389: u_snoop_filter.rst_q stuck at 0 in 'rst_q || emu_q', in the logic of u_snoop_filter.done_rd
        note: survivor 98 (control): rtl/csa_line_buffer.sv:127: u_egress_lines.rd_hold stuck at 0 in '!rd_hold', in the logic of u_egress_lines.free_mem

To see what each one changes at the ports, a scratch testbench bound a copy
of ``csa`` with the mutant beside the design under test, on the same
inputs, and compared every output at each falling clock edge. Without a
mutant the two never differed. Survivors 31 and 98 each ran in 72 runs of
reset_link, reset_emu, slow_emu, stalled_model, writeback and order over
seeds 1 to 10, some at emu_clk 3 ns, and survivor 34 in reset_link and
reset_emu at seeds 1 to 6.

Survivor 31 is equivalent. The egress snoop queue takes a write while the
emulator side is held. The receiver follows the crossing reset one cycle
late and registers its queue writes once more, so a write meets the hold
only in the first cycle of a hold. A hold that begins with the receiver
running is always the start of a link reset's handshake (``EMU_RUN`` to
``EMU_CLEAR``), and the queue clear rises in the same cycle. Its registered
copy clears the write pointers at the next edge, so the mutant's write lives
for one emulator cycle. An emulator reset cannot give such a write, because
its asynchronous clear empties the receiver's slot register, and the queue
writes are held low from the first edge of the reset, one edge before the
hold rises. The Gray pointer that stepped reaches the link side while the link
side is held from its reset until both sides are back in ``RUN``, which masks
``rd_avail`` and the take, and the link side clears its read pointers before
it runs again. ``wr_free`` and ``wr_freed`` read the unchanged hold. The
condition occurred in reset_link seeds 1 and 6 with no output changed.

Survivor 98 is equivalent for every emulator that keeps the credit rules. A
line freed on the link side during a hold writes its index into the free-line
FIFO at ``push_bin``, but the pointer does not move (the pointer's own
condition is not mutated), so the entry is not published. The emulator side
reads only published entries, and a partner that keeps the credit rules
takes a line only when one is free. The unpublished place can hold a
published entry only when all 64 lines are in the FIFO, and then no line can
be freed. The next real free writes the place before it publishes it. The
condition occurred 17 times in 8 runs (lines freed while a reset held the
link side) with no output changed.

Survivor 34 changes the timing of the filter and nothing else. A link reset
clears the write pointer of the write-back completion FIFO but not its read
pointer, so after the reset the FIFO shows up to seven completions from
before it. The filter issues them first when the 256-cycle table clear ends,
since completions come before every operation but the responder's drain,
which is empty after a link reset. Nothing else has passed the filter by
then, so every such completion finds its line I and writes no row. In
reset_link seed 1 the first flit after the clear started 6 cycles later on
ltx, and the snoop credits for the responses that had waited at the filter
came back later on erx. The specification
states no latency there: the filter is in recovery, where a snoop of an I
line is forwarded and the 24-cycle rule does not apply, an emulator reset
that would end recovery clears the read pointer as well, and the filter rate
is claimed for the sustained workload. No check from the specification can
catch it, so no test was added, and it stays a survivor.

The result stands at 28 of 30 mutants and 19 of 20 in control logic
(bars 26 and 14). No testbench change came from this step, so the bench
figures above stand.

Rates
-----

The ingress and filter rates come from the workload run. Its entry in the
design file passes no seed, so the sign-off's figure is that of seed 1. The
bench built by ``signoff run signoff/csa.toml --only design,bench --out
build/signoff/bench1 -j 3`` on commit ba2d7bd was run from the project's
root as::

   build/signoff/bench1/bench/obj/bench +verilator+seed+1 +test=workload +seed=N +period_ns=1

with ``+seed=N`` left out for seed 1. Seed 1 printed::

   ingress: 500 flits in 4000 cycles, 16.0 of 16 slots used, host had messages waiting in 4000 cycles
   FIGURE ingress_cycles_per_flit 8.00
   filter: 5935 port operations for the messages taken in the 6000-cycle window
   FIGURE filter_cycles_per_op 1.011

===== ==================== ======================== ===================== =========================
seed  lrx flits in 4,000   ingress cycles per flit  operations in 6,000   filter cycles per operation
===== ==================== ======================== ===================== =========================
1     500                  8.00                     5,935                 1.011
2     500                  8.00                     5,952                 1.008
3     500                  8.00                     5,965                 1.006
4     500                  8.00                     6,004                 0.999
===== ==================== ======================== ===================== =========================

The ingress rate meets its goal of 8 link cycles per flit on every seed:
lrx was never idle in the window, for want of credits or otherwise. The
filter rate misses its goal of 1.0 on three of the four seeds, the sign-off's
seed included. The figure counts the operations of the messages taken in the
window, so operations that run just outside it move it by a few per mille
either way, and seed 4 counts more operations than cycles. Seeds 5 to 8 gave
8.00 for the ingress rate on each, and 0.999, 1.004, 1.006 and 1.008 for the
filter rate. The egress rate was 8.00 on all eight seeds.
