Run rtl_txpath: the packer's beat decision reads its flags through one-hot heads
================================================================================

Placement of the new freeze (run flow4a) ended at -41.6 ps on 166
endpoints, every one of them reached from the response pointer of the
packer (``u_link_tx.rsp_dec[1]``) through the beat decision into the done
address, the line address, the credit counters and the header pipeline.
Setup repair ran two rounds and stopped there::

   repair_timing: setup wns -965.6 to -41.6 ps, tns -415448 to -2429 ps in 2 rounds

Cause
-----

The worst path held 41 cells, the start register included, and 28 of them
were buffers and inverters::

   -41.6 41/28 link_clk u_link_tx.rsp_dec[1]$_SDFF_PP0_/QN u_link_tx.wb_done_addr[5]$_DFF_P_/D

The first 21 cells are the select tree of ``rsp_dec[1]``, 17 buffers, an
inverter and three more buffers, from 362 to 731 ps. That bit selects both
134-bit response views, and the decision needs only one bit of each, the
data flag (header bit 64), to know whether a line credit is used and a
data beat follows. The whole select tree therefore stood in front of the
decision, and the decision's own fanout into the 38-bit addresses, the
credits and the 128-bit slot headers came after it. The answer and request
views were built the same way from their binary pointers.

Fix
---

The decision now takes every flag it needs from the views through a
one-hot head. The answer output already kept one (``ans_dec_hot``) for its
address compares. The request output and the response staging get their
own (``req_dec_hot``, 8 bits, and ``rsp_dec_hot``, 4 bits), which rotate
with the binary pointers. The data flag of each view, the write-back flag of
the answers and the track and drop flags of the requests are and-or terms
over the entries. The second view's head is the first one rotated by one
place, which needs no register. The binary pointers now select only the
words that go on to the slot headers, the line and the two addresses, so
their select trees lie on data paths and no longer in front of the
decision.

Each flag is written as an and-or over the entries and never as a copy of a
register bit. The first version named the data flags of the request and
response entries as wires of their own (``req_data``, ``rsp_data``), and
synthesis then gave those names to the header bits' registers
(``u_link_tx.req_data[0]$_SDFFE_PP0P_``). Assertions in the RTL check that
each one-hot head equals its binary pointer and that the data flags of the
chosen words equal header bit 64.

Comparison with the frozen RTL
------------------------------

The change adds registers, so it cannot be proved equal to the RTL of
db3d19c by matching registers, and no equivalence check was run between
the two. The equality of the decision rests on the invariant that each
one-hot head equals its binary pointer. Two simulations compared the old
and the new RTL side by side instead, on the same inputs, with every output
compared in every cycle.

The packer alone (``csa_link_tx`` of db3d19c against the new one) ran on
random traffic that keeps the answer and request places, a model of the
egress response queue and a link partner that returns credits as the slots
leave, with link resets and emulator resets drawn at random. Settings are
drawn again every 200 to 20,000 cycles, and about one phase in twenty
drives every input at random without the credit rules. Six seeds of 10
million cycles each gave no mismatch. The seed 1 run sent 5,003,261 beats
with 898,334 decisions of two headers, 29,957 resolves, 73,967 completions,
150 link resets and 2,267 emulator resets. The harness found a deliberately
wrong view in 324 cycles (the second answer view's write-back flag taken
from the first head).

The whole block ran in the testbench with the csa of db3d19c bound beside
the design under test, every output compared at each falling clock edge: the
12 runs of the bench and 100 more (ten tests, seeds 2 to 11) gave no
mismatch over 2,941,661 comparisons. Two of those 100 runs fail the bench
(reset_emu and slow_emu at seed 9). The old RTL drives the same outputs in
them, so these failures are not from this change, and they remain open.

Figures
-------

The synthesised paths were timed on each netlist at SS without wires, from
the func constraints. The placed figures come from ``make place`` (4
threads) against run flow4a (same placement scripts, 7 threads).

=========================================== ============================ ============================
figure                                      before (db3d19c, flow4a)     after
=========================================== ============================ ============================
worst synthesised path into the decision's  +273.1 ps, 20 cells           +267.9 ps, 18 cells
registers                                   (ans_dec[1] to crd[6])        (ans_dec_hot[7] to crd[10])
longest of those                            20 cells                      22 cells (to line_addr[27])
cells from synthesis                        119,868                      120,446
setup repair at placement                   -965.6 to -41.6 ps, 2 rounds -535.7 to +29.7 ps, 3 rounds
setup at placement, SS, func                -41.6 ps, 166 endpoints      +29.7 ps, 0 endpoints
setup at placement, SS, capture             -41.6 ps, 166 endpoints      +29.7 ps, 0 endpoints
worst placed path from rsp_dec              -41.6 ps, 41/28 cells        +36.4 ps, 20/14 cells
worst placed path into u_link_tx            -41.6 ps, 41/28 cells        +30.0 ps, 27/13 cells
hold at placement, FF, func                 +10.1 ps                     +9.5 ps
cells after placement, taps included        123,091                      121,854
SLVT after placement                        8.2%                         6.1%
design area after placement                 22,646 um2                   22,503 um2
bench                                                                    12 of 12 runs pass
ingress, egress, link cycles per flit       8.00, 8.00                   8.00, 8.00
filter, cycles per operation                1.011                        1.011
snoop miss latency                          17                           17
coverage, lines and branches                98.4% / 97.8%                98.4% / 97.8% (2,441 of 2,480, 881 of 901)
mutants, all and control                    93.3% / 95%                  93.3% / 95% (28 of 30, 19 of 20)
=========================================== ============================ ============================

Timing of the synthesised netlist shows no gain, because the select trees
are built only in placement. Placement shows the gain::

   repair_timing: setup wns -535.7 to 29.7 ps, tns -218458 to 0 ps in 3 rounds
   29.7 31/25 link_clk u_snoop_filter.drain_entry[1]$_SDFF_PP0_/QN u_snoop_filter.f1_op[46]$_DFF_P_/D
   30.0 27/13 link_clk u_csr.emu_reset_link$_SDFF_PP0_/QN u_link_tx.wb_done_addr[3]$_DFF_P_/D
   36.4 20/14 link_clk u_link_tx.rsp_dec[0]$_SDFF_PP0_/QN u_link_tx.wb_done_addr[16]$_DFF_P_/D

The worst path now lies in the snoop filter. The packer's paths end at the
margin of 30 ps that repair aims for, and the path from ``rsp_dec`` still
has a select tree of 13 buffers and an inverter (360 to 870 ps), but it is
now a data path of 6 gates after it. The bench, coverage and mutant figures
are from ``signoff run signoff/csa.toml --only
lock,design,bench,coverage,mutants`` on this RTL. The survivors are the
three of rtl_batch_1 (``u_esnp_queue.wr_hold``, ``u_egress_lines.rd_hold``
and ``u_snoop_filter.rst_q``). The lock check did not apply in this
checkout.

Not checked
-----------

Equivalence between the old and new RTL (see above), gate-level simulation,
the size, crossings and rtl checks on the new netlist, and every stage after
placement: the clock tree, routing and timing on extracted parasitics.
