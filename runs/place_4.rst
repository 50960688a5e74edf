Run place_4: controllers beside their pins, ties and scan_en repaired
=====================================================================

The placed database of place_2 met setup and hold but broke the slew limit
(320 ps at SS) on 24,613 pins, and its clock controllers lay far from their
pins. This run changed four things on the RTL of 09:05 (112,820 cells from
Yosys):

* Each clock controller is kept by the floorplan in a region of 6 x 6 um inside
  the core beside its clock pin. In place_2 the link_clk multiplexer lay
  171 um from its pin, which cost the trial clock tree over 100 ps of
  insertion.
* Synthesis leaves one tie cell of each value. The TIEHI drove 557 pins, the
  unused set and reset inputs of the port flops among them, with a slew of up
  to 14 ns. Each constant input now gets its own tie (repair_tie_fanout).
* scan_en drove 24,469 pins straight from its port, with a slew of 123 ns,
  because repair_design leaves a net held by case analysis alone. The resize
  stage now releases it, puts a buffer at its pin and lets repair_design build
  the tree, then holds it again.
* Each stage runs its own copy of the flow scripts (place_3).

The flow was that of commit 57ccdf4, except that its resize stage released
scan_en alone and gave the outputs no buffer.

Ties
----

The first attempt split the ties in the floorplan. The new tie cells were put
at their loads' places, off the rows, and the supply check at the start of
global placement stopped:

::

   [WARNING PSM-0039] Unconnected instance u_ingress_lines.g_macro\[3\].u_rf.u_macro_502/VDD at location (95.171um, 211.338um).
   Error: place.tcl, 8 PSM-0069

The ties are now split after global placement, beside their loads, and are
legalized with the other cells:

::

   [INFO RSZ-0042] Inserted 556 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 7 tie TIELOx1_ASAP7_75t_L instances.

Results
-------

::

   floorplan: 12 cells of u_link_occ beside link_clk
   floorplan: 12 cells of u_emu_occ beside emu_clk
   floorplan: 5 cells of u_cfg_clock_mux beside cfg_clk
   resize: 26 slew, 0 capacitance and 0 fanout violations
   repair_timing: setup wns -752.2 to -0.0 ps, tns -323893 to -0 ps in 3 rounds
   repair_timing: hold wns 9.8 ps after 2 rounds, design area 21231 um2, utilization 57.5%
   repair_timing: 114599 cells with taps, slvt 6489 (5.7%)
   check_floorplan: die 158.652 x 238.140 um, placed utilization 57.5%, 0 faults

=======================  =============  =============
item                     place_2        place_4
=======================  =============  =============
slew violations, SS      24,613         26
worst slew               164 ns         0.80 ns
link_clk mux to pin      171.3 um       within 10 um
setup WNS, func, SS      -0.6 ps        -0.0 ps
setup WNS, capture, SS   -0.6 ps        -0.0 ps
hold WNS, FF             10.0 ps        9.8 ps
utilization              56.9%          57.5%
SLVT share               6.9%           5.7%
=======================  =============  =============

The floorplan check now also holds each clock multiplexer to 10 um from its pin;
on the place_2 database it reported 171.3 um (link_clk), 30.6 um (emu_clk) and
140.1 um (cfg_clk).

What is left
------------

Of the 26 slew violations, 7 were on test_mode and on scan inputs, which are
also held by case analysis, and 19 on output ports whose registers lie over
100 um from their pins (``ltx_data[65]``: register at x = 141 um, pin on the
west edge). In this placement 1,100 of the 1,270 signal ports have a cell more
than 30 um from the pin, because nothing holds the port registers to their
edge bands. A repeat of the resize stage alone on this run's global placement,
with test_mode and the scan inputs released like scan_en, left 19; the output
ports are taken up in the next run.
