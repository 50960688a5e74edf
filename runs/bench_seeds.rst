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
only when a later request matches. Seeds 16, 31 and 50 failed in the same
way.

reset_emu, seed 19::

   BENCH FAIL at 5443.250 ns, link cycle 5444: snoop ch1 op 42 txn b49 addr 0001c00bef2       attr 7aa6b6991dead680 answered RSP_I, expected RSP_S (filter S, recovery 0)

The model's RSP_S to a forwarded snoop of line 00007002fb was taken on erx
at 5363.6 ns, an emulator reset was asserted at 5375.9 ns, and the response
left on ltx at 5379 ns. The testbench cleared its copy of the filter at the
reset and applied the response afterwards, which set the line to S. An
emulator reset clears the filter table to I and drops every response that
has not passed the filter (Resets), so the adapter's RSP_I to the next snoop
is right and the testbench was wrong. A response taken before an emulator
reset now changes no state in the testbench. Seeds 37 and 57 failed in the
same way.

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
frozen, so the case stays open and the testbench keeps its check.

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
passes its 12 runs after the change.

The testbench accepts a model request that was inside the adapter when an
emulator reset began as optional on ltx, with no limit in time, because the
specification does not say how soon after the reset such headers are
dropped. In the seed 9 run the last of them left 5 link cycles after the
reset reached the link side.
