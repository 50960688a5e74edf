Run rtl_batch_2: RTL changes after the freeze of 85c921a
========================================================

The RTL was frozen at commit 85c921a. This record lists each change made to
it since then, with its reason, the checks run on it and the figures before
and after. The RTL of the freeze is that of commit ccb404e, whose testbench
holds the fixes of run bench_seeds.

Stripped answer keeps the model's attr
--------------------------------------

Cause: run bench_seeds left reset_emu seed 34 failing::

   BENCH FAIL at 5536.250 ns, link cycle 5537: ch1 op 51 txn a9c addr 5efe040259a       attr 023d6ef381e087e5: own answer must carry the snoop's txn and attr zero

The model's RSP_I with data was taken on erx 7.3 ns before emu_rst_n fell.
Its line is dropped in the reset, so the packer marks the waiting answer and
``strip`` in ``csa_link_tx`` turns it into an RSP_I without data when it is
read. The function changed the opcode and the data flag and kept the rest of
the model's header. The interface specification allows two answers there:
the model's response unchanged, with its data, or the adapter's own RSP_I,
which carries the snoop's txn and addr, attr zero and no data (Header
format, Opcodes). A stripped answer is no longer the model's response, so it
must be the adapter's own.

Fix: ``strip`` also clears the attr (header bits 127:65). The stripped answer
now carries opcode RSP_I, the txn and addr of the model's response, which
are the snoop's, the data flag clear and attr zero. An answer without data
is not stripped and leaves unchanged, as the model's own response. The
interface specification (Resets, emu_rst_n alone) now says what becomes of a
model response that waits in the adapter when the reset begins. The open
item ``emu_reset_answer`` is removed from the sign-off's pending list,
since its case now passes.

The attr bits feed only the slot headers (``p1_hdr``). The beat decision
reads the data flag of each answer through the one-hot head, with the strip
flags in its and-or terms, and that logic is unchanged. The strip condition
of each answer view now selects 72 bits of the header instead of 9, so
placement will buffer a larger fanout on that data path.

Checks
------

The bench was built by ``signoff run signoff/csa.toml --only
lock,design,bench --out build/signoff/bench_attr -j 2`` on commit 16c88fe,
which passed its 12 runs. The lock check did not apply in this checkout.
Its binary then ran reset_emu at seeds 1 to 60 and slow_emu at seeds 1 to 20,
two at a time, as in run bench_seeds::

   build/signoff/bench_attr/bench/obj/bench +verilator+seed+1 +test=reset_emu +seed=N +period_ns=1
   build/signoff/bench_attr/bench/obj/bench +verilator+seed+1 +test=slow_emu +emu_ns=4 +seed=N +period_ns=1

All 80 runs end with BENCH PASS, with no failure, error or failed assertion.
The bench of run bench_seeds (build/signoff/bench1, RTL of the freeze, the
same testbench) still fails seed 34 with the line above, so the check
fails on the old design and passes on the new one.

Coverage came from ``signoff run signoff/csa.toml --only coverage --out
build/signoff/cov_attr -j 1`` and mutants from ``--only mutants --out
build/signoff/mut_attr -j 2`` (1,329 s). The mutant check drew the same
mutants as on commit ba2d7bd (30 and 20 counted, 5 more proved equivalent),
none of them in ``strip``, and left the same
three survivors (31 ``u_esnp_queue.wr_hold``, 34 ``u_snoop_filter.rst_q``,
98 ``u_egress_lines.rd_hold``), which run bench_seeds argues. Two mutants of
the configuration clock mux and reset synchronizer (6 and 14) were caught
by a hang instead of a failure.

Synthesis and timing
--------------------

``make synth FLOW=build/flow_attr THREADS=2`` took 423 s. For the figures
before, the same command ran on an export of commit ccb404e
(``FLOW=build/flow_freeze THREADS=1``, 428 s) and gave 120,446 cells, the
freeze's figure. Each netlist was then timed in an OpenROAD session at SS
with the func constraints and no wires, register to register::

   before  reg to u_link_tx: 267.9 ps, 18 cells, u_link_tx.ans_dec_hot[7]$_SDFFE_PP0N_/QN -> u_link_tx.crd[10]$_SDFF_PP0_/D
   after   reg to u_link_tx: 283.0 ps, 21 cells, u_link_tx.ans_dec_hot[0]$_SDFFE_PP1N_/QN -> u_link_tx.crd[5]$_SDFF_PP0_/D

Figures
-------

=========================================== ============================ ============================
figure                                      before (ccb404e)             after (16c88fe)
=========================================== ============================ ============================
reset_emu seed 34                           fails at link cycle 5537     passes
reset_emu, seeds 1 to 60                    59 pass                      60 pass
slow_emu +emu_ns=4, seeds 1 to 20           20 pass                      20 pass
sign-off bench                              12 of 12 runs pass           12 of 12 runs pass
ingress, egress, link cycles per flit       8.00, 8.00                   8.00, 8.00
filter, cycles per operation                1.011                        1.011
snoop miss latency                          17                           17
coverage, lines                             98.4% (2,441 of 2,480)       98.4% (2,442 of 2,481)
coverage, branches                          97.8% (881 of 901)           97.8% (881 of 901)
mutants, all and control                    28 of 30, 19 of 20           28 of 30, 19 of 20
cells from synthesis                        120,446                      120,581
SLVT from synthesis                         5,562 (4.6%)                 5,866 (4.9%)
chip area from synthesis                    16,259 um2                   16,286 um2
worst synthesised path, whole block         +262.6 ps, 16 cells          +267.4 ps, 18 cells
worst synthesised path into u_link_tx       +267.9 ps, 18 cells          +283.0 ps, 21 cells
worst from ans_strip                        +269.6 ps, 19 cells          +287.0 ps, 20 cells
worst into the attr of slot 0's header      +373.7 ps, 13 cells          +367.3 ps, 12 cells
worst into the attr of slot 1's header      +284.0 ps, 17 cells          +294.2 ps, 19 cells
worst from ans_strip into an attr bit       +285.8 ps, 18 cells          +297.5 ps, 18 cells
=========================================== ============================ ============================

The fix costs 135 cells (0.1%). Of the paths above, only the one into the
attr of slot 0's header lost slack, 6.4 ps at +367 ps. The differences of 5
to 15 ps either way come from abc mapping the logic anew, and they say
little about the placed design, because the select trees behind the answer
pointers are built only in placement (run rtl_txpath).

Not checked
-----------

Placement and every later stage, so the effect of the larger fanout of the
strip condition on placed timing is not known. Gate-level simulation,
equivalence, crossings and the size check were not run on the new netlist.
The sign-off's 12 runs do not reach a stripped answer with data (the freeze's
RTL passes them), so only reset_emu seed 34, outside the sign-off, guards
this fix, and a mutant of the cleared attr would survive if it were drawn.
