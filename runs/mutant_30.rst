Run mutant_30: survivor 30 at the ports
=======================================

Why: the sign-off's mutation check leaves survivor 30 in the snoop filter::

   signoff run signoff/csa.toml --only lock,design,bench,mutants --out build/signoff/mut_base -j 2

   PASS  mutants      2 of 2 items passed, 1367 s
        note: survivor 30 (all): rtl/csa_snoop_filter.sv:1327: 'write_set == request_held_set' inverted, in the logic of u_snoop_filter.wake

The mutant wakes a held request on a row write of another set and not on one
of its own. Run filter_rate argues that the bench cannot see it, because a
row write of the request's own set still issues it beside the write
(``grant_beside``). This run looked for a case in which that grant misses and
the request then stalls or leaves late against a rule of the interface
specification, and for any other change at the ports.

Method
------

The bench was built as the sign-off builds it (Verilator 5.046, its cell
models), from a scratch copy of the testbench in the build folder. The copy
bound a second ``csa`` beside ``dut`` on the same inputs, made from copies of
``csa.sv`` and ``csa_snoop_filter.sv`` with renamed modules and the one
compare inverted::

   sed -e 's/^module csa_snoop_filter$/module csa_snoop_filter_m/' \
       -e '1327s/write_set == request_held_set/write_set != request_held_set/' \
       rtl/csa_snoop_filter.sv

Every output was compared at each falling edge of its clock, with ``ltx_data``
and ``etx_data`` compared only while valid. A probe classed each row write of
the held request's set, while the request was held and no victim was pending,
as issued beside the write or not, with the reason, and printed the cycle in
which each copy released its held request. Each run was started from the
project's root as ``bench +verilator+seed+1 +verilator+rand+reset+1
+test=NAME ... +period_ns=1``, two at a time. The scratch copies are not kept
in the repository.

The twelve runs of the sign-off
-------------------------------

================================ ============ ====== ================ ========== =================
run                              output       beside not beside:      not        held requests,
                                 differences         retry in flight  beside:    same release
                                                                      no places  cycle
================================ ============ ====== ================ ========== =================
workload                         0            6      3                0          50 of 50
miss_latency                     0            0      0                0          none held
slow_emu, emu_ns=4               0            6      0                0          18 of 18
reset_link                       0            5      2                0          35 of 35
reset_emu, seed=34               0            3      4                1          31 of 31
reset_cfg                        0            1      1                0          17 of 17
csr                              0            0      0                0          none held
order                            0            4      2                0          10 of 10
writeback                        0            0      0                0          7 of 7
stalled_model                    0            1      3                0          12 of 12
pipeline                         0            32     2                0          35 of 35
writeback, emu_ns=3, seed=2      10           2      0                0          9 of 9
================================ ============ ====== ================ ========== =================

Every held request was released in the same cycle by both copies. In the 17
writes that met a retry in flight, the retry took the write through the
bypass and committed. The one write without two request places (reset_emu
seed 34, link cycle 3,737) came after the request's victim had been freed,
which had already woken the request, so the mutant does not change it. A
trace of that run shows the BI_ACK taking the seventh place at link cycle
3,697 while the request was held, and the BI_ACK's row write freeing the
victim at 3,701.

The only output differences were in writeback at emu_ns=3, seed 2. At link
cycle 9,463 a row write of set f1 woke the mutant's request held on set 6e,
whose retry then took the port at 9,464 from a host snoop. The snoop credits
on ``lrx_crd`` came back one or two cycles apart in 10 cycles (9,469 to
9,474), with the same totals, and the run passed on both copies.

Directed scenarios at the corners
---------------------------------

A scratch run ``+test=mut30`` reached the corners in which the grant beside
the write can miss.

* Request places. A DIRTY_EVICT and a RD_OWN of one line behind 0 to 6 reads
  in the request output, with no ltx request credit and no grant sent back,
  then credits released. No write of the line's set found the request held
  without two places. The held request gave its own place back when it
  held, no later request can pass it, and the write that frees the way comes
  only after that eviction has left the request output, so one more place
  is free by then.
* Drain after an emulator reset. Eight forwarded snoops were open and four
  of the adapter's own answers waited for ltx snoop credits when the
  emulator reset came, so the drain of the forwarded snoops stalled. After
  the reset a RD_OWN waited on its line's write-back, and ltx snoop credits
  were given in single cycles, every 2 to 7 cycles, while the write-back
  left. In 2 of 12 trials a drain took the port in the cycle of the write. The
  mutant then released the held request 3 cycles later (link cycles 27,116
  and 29,093 against 27,113 and 29,090), woken by the drained entry's
  release, and the outputs did not differ, because the request then waited
  for an ltx request credit.
* A reset drops the held request, so nothing is left to wake.

The scenario passed on the design with no output difference between the two
copies.

Result
------

Outside the drain corner, the mutant changes only which row writes retry a
held request. A needless retry takes one port cycle from another operation,
and in the drain corner the request is issued 3 cycles later. No ordering,
answer, state or register count differs. The interface specification bounds
only the snoop miss latency without contention (Throughput and latency) and
the filter rate of the workload run, and the workload run is identical at
every output on the sign-off's seed. No check from the specification can
fail on this mutant, so no test was added, and it stays a survivor.

The mutation check on commit ad8d356 (the RTL, bench and design file of this
run) took 1,367 s and gave 27 of 30 mutants (25 caught, 2 hung, 5 more
proved equivalent) and 19 of 20 in control logic, with survivors 30, 31, 34
and 99, as in run filter_rate. Run again with this record in place
(``--out build/signoff/mut``), it took 1,393 s with the same counts and
survivors, the bench at 18 of 18 and ``bench_filter_cycles_per_op=0.991``.

Not checked: the two copies were not compared without a mutant (the one
window of differences was traced to the mutant's grant), the 3-cycle delay of
the drain corner was not carried out to ltx, and no gate-level run was made.
