Own checks on the final database of route_2
===========================================

The final stage (fill, then the GDS and parasitics extracted once for both
corners, since the kit has one set of extraction rules) ran on route_2's
database with ``make -o build/flow/5_2_route.odb final`` on commit 3637a47:
473,243 fill cells, a GDS of 196 MB. The own checks then ran on
``build/flow/6_final.odb``, each by its script as ``make final-checks
clock-check`` would call it.

``scripts/check_cells.tcl``::

  check_cells: build/flow/6_final.odb: slvt 14272 of 123630 cells (11.5%, limit 28.0%)
  check_cells: die 161.676 x 242.460 um (aspect 1.500), starting utilization 53.5%, placed utilization 63.1% without fill
  check_cells: 0 faults

``scripts/clock_report.tcl`` at SS with the extracted parasitics::

  PASS func link_clk insertion 305.3 ps (limit 350 ps)
  PASS func link_clk skew 39.7 ps (limit 80 ps)
  PASS func emu_clk insertion 296.7 ps (limit 350 ps)
  PASS func emu_clk skew 48.8 ps (limit 80 ps)
  PASS capture link_clk insertion 333.7 ps (limit 350 ps)
  PASS capture link_clk skew 39.7 ps (limit 80 ps)
  PASS capture emu_clk insertion 324.6 ps (limit 350 ps)
  PASS capture emu_clk skew 48.8 ps (limit 80 ps)
  PASS func cfg_clk mean against link_clk mean 2.5 ps (limit 50 ps)

Against cts_4's estimate (311.3 and 305.1 ps in func, 34.0 and 33.2 ps of
skew), the routed tree is 6 to 8 ps faster and its skew 6 to 16 ps wider.

``scripts/scan_sim.sh`` on ``6_final.v``::

  scan_shift_sim: 32 chains, 24977 flops, lengths 100 to 817
  SCAN PASS 32 chains

``scripts/occ_gate_sim.sh`` (both clock controllers with SDF delays from
the extracted parasitics)::

  occ_gate_sim: u_link_occ at slow
  narrowest pulse 0.504 ns, low phase 0.486 ns, latency 0.067 ns (fast); 1.003 ns, 0.997 ns, 0.027 ns (cfg)
  occ_gate_sim: u_emu_occ at fast
  narrowest pulse 0.502 ns, low phase 0.496 ns, latency 0.038 ns (fast); 1.000 ns, 1.000 ns, 0.016 ns (cfg)
  PASS occ_gate_sim (build/flow/6_final.odb)

``scripts/views.sh`` (as ``make views`` calls it), 23 minutes, each Liberty
view written in a session with one corner loaded::

  views: wrote build/views/csa_slow.lib
  views: wrote build/views/csa_fast.lib
  views: wrote build/views/csa_func.sdc
  views: wrote build/views/csa_shift.sdc
  PASS views: build/views

It wrote ``csa.gds``, ``csa.lef``, ``csa.v``, the Liberty and SPEF views at
SS and FF, and the SDC of func, shift and capture. The views are build
output and are not committed.

The SLVT share rose from 6.5% after placement to 11.5%, from the repairs of
the clock and global route stages.
