Run power_1: power of route_2 by group, and where it goes to waste
=================================================================

Why: the drop check reads the power of the workload run, and the block
spends 133.3 mW on it at SS. This record splits that power by group from
the sign-off of route_2 (its power check: ``power/instances.tsv``, and the
activity of the workload run, ``activity/activity.tcl``, 15,538 ns with
link_clk and emu_clk at 1 ns and cfg_clk at 2 ns). Cells were put in groups
by their Liberty cell, and clock buffers by an input toggling at clock
rate. The sums agree with the check's own groups within 0.01 mW.

==========================  =======  =========
group                       cells    power
==========================  =======  =========
clock buffers               1,599    14.61 mW
clock gates (ICGx4)         4,576    6.53 mW
registers (SDFHx1)          25,043   14.41 mW
combinational logic         92,412   15.68 mW
macros, from Liberty        10       50.08 mW
macros, stated per macro    10       32.00 mW
total                                133.31 mW
==========================  =======  =========

The link_clk tree takes 10.9 mW in 1,200 buffers, the emu_clk tree 3.6 mW
in 380. Leakage is 4.35 mW of the total.

Macros
------

The fakeregfile Liberty charges 1.345 pJ on every edge of ``rclk`` and of
``wclk``, whatever the enables do. Both clocks toggle on every cycle, so
each of the eight line buffers costs 5.39 mW, 43.1 mW in all, while
``ren_in`` and ``wen_in`` are high in 34% of cycles. The two snoop RAMs cost
2.69 mW each with ``ce_in`` high in 60% of cycles. A clock gated by the
enables would leave about a third of the line buffers' 43.1 mW, as the
model counts it.

Registers
---------

==========================================  ========  =========
registers                                   count     power
==========================================  ========  =========
clocked on every 1 GHz edge                 7,362     10.78 mW
  of which toggle in under 1% of cycles     1,616     1.66 mW
behind a clock gate (4.5% of edges)         15,378    3.18 mW
on cfg_clk, every edge, idle                69        0.04 mW
behind a gate that stayed shut              2,234     0.41 mW
==========================================  ========  =========

An ungated register costs about 1.0 uW in its clock pin alone, and the
1,120 that toggle in under 0.1% of cycles cost 1.17 mW. The largest idle
ungated sets are in the snoop filter (680 registers, 0.70 mW), the link
transmitter (233, 0.24 mW, 72 each of ``ans_store`` and ``req_store``), the
register block (152, 0.16 mW) and the header queues (207, 0.20 mW). The
wide data registers clocked on every edge (``ingress_wr_data`` and
``egress_wr_data`` of 268 bits, and 256-bit slot, beat and header
registers, 3,350 in all) toggle in about a fifth of the cycles and take
5.6 mW.

Clock gates
-----------

Synthesis gives 915 enables a gate each, and the clock tree clones a gate
for every leaf cluster, which makes 4,576 ICGx4 cells. Each costs 1.43 uW,
since its clock pin toggles on every edge, and their enables are high in
6.1% of cycles on average (2,186 under 1%). 653 gates drive one register,
908 drive two and 2 drive none; these 1,563 use 2.11 mW, and a gate with one
register costs more than the 1.0 uW that it saves.

Not counted: glitches (the activity comes from a run without delays), and
the macros beyond what their Liberty and the stated figures say. No RTL
was changed.
