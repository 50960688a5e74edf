Run cts_4: the clock stage on place_8
=====================================

The clock stage (``flow/cts.tcl`` of commit 3b8e862 and after, the tree of
trial t4 with ``repair_design`` ahead of timing repair) ran on the placed
database of run place_8 with 8 threads in ``build/flow2``, in 1,333 s::

  cts: link_clk from u_link_occ.u_func_mux, 4827 registers, 13151 behind 300 clock gates, 10 macro clock pins
  cts: link_clk on 256 taps
  cts: emu_clk from u_emu_occ.u_func_mux, 1716 registers, 5200 behind 176 clock gates, 8 macro clock pins
  cts: emu_clk on 64 taps
  cts: 476 clock gates, 4133 clones
  cts: 423 delay buffers ahead of taps
  cts: 70 delay buffers ahead of taps
  cts: late mean arrival cfg_clk 320.5 ps after 4 delay buffers
  cts: after the tree and repair_design, setup wns -253.0 ps, tns -50769 ps, hold wns -56.6 ps

Setup repair took the slack from -253.0 to +0.04 ps (866 endpoints, 117
buffers, 293 resized cells), and hold repair inserted 2,887 buffers for 2,342
endpoints, to +5.0 ps. After legalization, setup is +0.23 ps at SS and hold
+4.31 ps at FF, with estimated parasitics and propagated clocks.

``scripts/clock_report.tcl`` on the stage's database, at SS with parasitics
estimated from placement::

  func link_clk insertion 311.3 ps, skew 34.0 ps
  func emu_clk insertion 305.1 ps, skew 33.2 ps
  capture link_clk behind u_link_occ.u_func_mux: 17988 clock pins (10 on macros), insertion 305.5 min, 323.4 mean, 339.5 max, skew 34.0 ps
  capture emu_clk behind u_emu_occ.u_func_mux: 6924 clock pins (8 on macros), insertion 300.3 min, 315.4 mean, 333.5 max, skew 33.2 ps
  PASS func cfg_clk mean against link_clk mean 4.2 ps (limit 50 ps)
  PASS clock_report

The 300 link and 176 emulator clock gates became 4,133 clones, each beside
its group of registers. The enables that fed one gate now reach up to a
dozen clones, which is what the 484 buffers of ``repair_design`` and most of
the setup repair went to. Hold repair added 2.4% to the cell count, mostly on
paths between neighbouring registers that the balanced tree now clocks
within a few picoseconds of each other, against the 10 ps hold margin of the
flow.
