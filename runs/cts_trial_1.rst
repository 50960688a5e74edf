Clock tree trial 1: controller placement
========================================

The first trial tree was built by ``flow/cts.tcl`` on the first placed
database of the full netlist (``4_place.odb``: 17,007 link_clk and 7,028
emu_clk registers, ten macros, 171 x 257 um die), with timing repair left
out, and measured by ``scripts/clock_report.tcl`` at SS with parasitics
estimated from placement. The tree of each fast domain was a four-way H-tree
of SLVT buffers from the controller's output to 16 taps, with leaf trees by
the tree builder below the taps and each macro clock pin on a buffer of its
own.

link_clk missed the insertion limit in both modes, by 47 ps in func and
62 ps in capture, while its skew was 24 ps::

  cts: link_clk reaches u_link_occ.u_func_mux 168.4 um from its pin
  clock_report: capture link_clk behind u_link_occ.u_func_mux: 17017 clock pins (10 on macros), insertion 388.4 min, 399.0 mean, 412.3 max, skew 23.8 ps
  clock_report: capture link_clk ahead of u_link_occ.u_func_mux: 9 controller registers, insertion 118.8 to 119.2 ps
  FAIL capture link_clk insertion 412.3 ps (limit 350 ps)

Cause
-----

Global placement had put both controllers and the cfg_clk multiplexer
together near the east edge at mid-height. The link_clk pin is on the west
edge, so its port net, which has eleven loads and no buffer, ran 165 um to the
controller and cost 119 ps before the controller's own registers. On an
earlier placement of the same netlist the slew at the capture gate's clock
pin was 409 ps. The controller's cells and the tree below it were not the
cause: with the controller beside its pin (traced on the earlier placement),
the controller costs 38 ps in func (port net 12 ps, functional multiplexer
26 ps) and about 60 ps in capture (capture gate 17 ps and both
multiplexers), within the 60 ps and 100 ps of the plan's Budgets. Their cells stay as they are.

Fix
---

The controllers' cells have to stand beside their clock pins before global
placement, as the plan's Floorplan places them. The floorplan script does not
do this yet. For the trial, the 15 cells of each fast controller and the
6 cells of the cfg_clk multiplexer were moved beside their pins by a scratch
script and legalized (1.7 um largest move), and the same clock script was run
again. The clock script now prints the distance from each clock pin to its
multiplexer.

=========================  ===============  ===============
SS, ps                     as placed        beside the pins
=========================  ===============  ===============
link_clk func insertion    373 / 384 / 397  258 / 269 / 280
link_clk func skew         24               22
link_clk capture insertion 388 / 399 / 412  280 / 290 / 302
emu_clk func insertion     271 / 290 / 317  267 / 288 / 314
emu_clk func skew          47               47
emu_clk capture insertion  288 / 308 / 335  286 / 307 / 333
cfg_clk mean - link mean   26               13
verdict                    FAIL             PASS
=========================  ===============  ===============

Insertion is given as minimum, mean and maximum over every register and macro
clock pin behind the controller, skew as maximum less minimum.

Not checked
-----------

The figures rest on estimated parasitics (the M5 resistance for every clock
wire), not on routing. Only the slow corner was measured, and the timing
repair of the clock script was not run on this database. scan_en is not
buffered in this placement (105 ns of slew at the controllers), and the timer
carries part of that slew into the multiplexer outputs, which adds a few
picoseconds to every clock path here.
