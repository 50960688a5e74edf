Clock tree trial 3: the H-tree on the clock-gated placement
===========================================================

The clock script of the flow (``flow/cts.tcl``) was run on the placed
database of run place_5 (RTL with functional clock gates, controllers kept in
regions beside their clock pins), with its last step, timing repair, left out
so that the tree could be judged at once. ``scripts/clock_report.tcl`` then
measured it at SS with parasitics estimated from placement. The controllers
now stand beside their pins, as trial 1 asked::

  cts: link_clk reaches u_link_occ.u_func_mux 7.5 um from its pin
  cts: link_clk from u_link_occ.u_func_mux, 4717 registers, 276 clock gates, 10 macro clock pins
  cts: link_clk on 64 taps
  cts: emu_clk reaches u_emu_occ.u_func_mux 6.0 um from its pin
  cts: emu_clk from u_emu_occ.u_func_mux, 1716 registers, 176 clock gates, 8 macro clock pins
  cts: emu_clk on 64 taps
  cts: late mean arrival cfg_clk 321.2 ps after 6 delay buffers

The report::

  func link_clk behind u_link_occ.u_func_mux: 16966 clock pins (10 on macros), insertion 220.8 min, 295.6 mean, 350.2 max, skew 129.3 ps
  func emu_clk behind u_emu_occ.u_func_mux: 6924 clock pins (8 on macros), insertion 226.0 min, 293.4 mean, 341.7 max, skew 115.6 ps
  capture link_clk behind u_link_occ.u_func_mux: 16966 clock pins (10 on macros), insertion 249.1 min, 323.9 mean, 378.5 max, skew 129.3 ps
  capture emu_clk behind u_emu_occ.u_func_mux: 6924 clock pins (8 on macros), insertion 254.4 min, 321.8 mean, 370.0 max, skew 115.6 ps
  FAIL clock_report: 7 misses

=========================  ==========================  ==========================
SS, ps                     trial 2 (no clock gates)    this run (clock gates)
=========================  ==========================  ==========================
link_clk func, max         280                         350.2
link_clk capture, max      302                         378.5
emu_clk func, max          302                         341.7
emu_clk capture, max       321                         370.0
link_clk skew              22                          129.3
emu_clk skew               38                          115.6
cfg_clk mean less link     13                          5.4
=========================  ==========================  ==========================

The means (296 and 293 ps in func, 324 and 322 ps in capture) are within the
350 ps budget, but the spread is not. Two changes since trial 2 can explain
it, and neither has been confirmed by tracing the latest and earliest pins
yet. With clock gates, only 4,717 registers and 276 gates hang directly on
the link_clk tree, so the script's rule (64 taps where 16 would hold fewer
than 600 sinks) now gives link_clk 64 taps, the case in which trial 2 saw the
tree builder hang part of the registers one leaf level higher than the rest.
And the registers behind a clock gate sit one gate deeper than those on a
tap, while the tree builder does not balance gated against free branches.

The next trial traces the latest and earliest pins of each domain, counts the
taps by sinks behind the gates as well, and balances the gated branches (for
example by giving each tap's free registers the same depth as those behind
its gates). Run with 4 threads in ``build/lead/cts6``; the database is not
kept in the repository.
