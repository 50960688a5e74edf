Clock tree trial 4: cloned clock gates and a last level driven from the taps
============================================================================

Trial 3 missed the skew limit in both fast domains (129 and 116 ps) and the
insertion limit in capture. The latest and earliest pins were traced on four
new trials of ``flow/cts.tcl``, each stopped before timing repair and measured
by ``scripts/clock_report.tcl`` at SS with parasitics estimated from
placement. The script took the following shape over the four runs, and run
t4 is the one committed in ca0dc92 and the commit after it.

- A register behind a clock gate is a sink of the tree like any other. The
  gate is cloned beside each group of its registers at every tap, so that
  the enable net reaches across the die in place of the gated clock net.
- Each tap drives the last level itself: one BUFx6f for each group of free
  registers and one ICGx4 clone for each group of gated ones, at most 20
  sinks and 16 um of half-perimeter a group. Every register is then the same
  number of stages from the root, and the stock tree builder serves only
  cfg_clk.
- A domain gets 256 taps where 64 would give a tap more than 150 sinks.
- Taps more than 10 ps slower than the median take a BUFx24, and the earlier
  taps are padded with BUFx2 stages up to the latest one.

Run t1 (on the resized database of the earlier RTL, 64 taps, no span limit
and no padding) showed the two causes. Tap inputs spread from 214 to 268 ps
because the branch points sit at the centres of their sinks and the wires of
a level differ in length, and one leaf group spanned 55 x 54 um::

  emu_clk_tree_2_2_1_leaf_1 BUFx6f_ASAP7_75t_SL 11 in 266.3 min 306.7 max 322.4 box 55.3x54.3

Run t2 added the span limit and the padding, which doubled the clones and
overloaded the link taps. Their buffers took up to 96 ps, and the padding
raised every tap to the slowest one (func max 372.5 ps)::

  link_clk_tree_3_2_1_buffer ('BUFx12f_ASAP7_75t_SL', 225.9, 321.7) 95.8

Run t3 gave link_clk 256 taps, and run t4 resized the slowest taps. Both
meet the limits in every mode. The latest pins are now the macro clock pins,
whose buffers drive 25 fF each::

  capture emu_clk earliest u_egress_lines.fresh[1]$_SDFFE_PP0P_/CLK 305.2 ps, latest u_ingress_lines.g_macro[0].u_rf.u_macro/rclk 345.4 ps

========================  =========  =========  =========  =========  =========
SS, ps                    trial 3    t1         t2         t3         t4
========================  =========  =========  =========  =========  =========
link_clk func, max        350.2      296.5      372.5      310.9      309.1
link_clk capture, max     378.5      324.9      400.9      339.2      337.4
emu_clk func, max         341.7      322.4      321.1      318.5      316.8
emu_clk capture, max      370.0      351.1      349.8      347.0      345.4
link_clk skew             129.3      54.3       54.4       30.7       30.7
emu_clk skew              115.6      89.8       50.4       40.8       40.1
cfg_clk mean less link    5.4        2.6        0.3        0.9        1.8
========================  =========  =========  =========  =========  =========

Runs t1 and t2 read the database of the RTL before the recovery rules
(4,703 free link registers and 276 gates), t3 the resized and t4 the placed
database of the RTL with them (4,827 and 300). The emu_clk maximum in
capture is within 5 ps of the limit, so the routed report decides it. The
trials ran with 4 threads in ``build/lead``; their databases are not kept.

The first full clock stage on this tree then stopped in timing repair at
-708.6 ps of setup slack, on the enables of the clones
(``_202813__clone_15/ENA``): the enable nets, now spread over the die, had
not been buffered. The stage runs ``repair_design`` ahead of
``repair_timing`` since.
