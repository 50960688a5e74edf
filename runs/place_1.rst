Run place_1: clock gates in synthesis
======================================

The netlist had no clock gate, so every register with an enable was mapped to a
plain flop behind a feedback multiplexer, and abc buffered each enable to its
hundreds of multiplexers. Synthesis now runs Yosys's ``clockgate`` ahead of
``dfflibmap`` with ``ICGx1_ASAP7_75t_L``, the LVT gate of the kit's sequential
library, and ties its test enable low. The scan swap then connects the test
enable of every gate that is clocked through a clock controller to scan_en.

Synthesis
---------

Both netlists were synthesized from one copy of the RTL (commit 5c655dc with the
working tree of the RTL of that time), so that only the clock gating differs.

::

   22. Executing CLOCK_GATE pass (extract clock gating out of flip flops).
   Converted 17269 FFs.
         447  117.311   ICGx1_ASAP7_75t_L

==============================  ==================  ==================
item                            without clock gates  with clock gates
==============================  ==================  ==================
cells (Yosys, macros aside)     161,061             113,021
synthesized area                19,097 um2          15,125 um2
AO21x1 (RVT)                    17,024              6,754
BUFx2 (LVT) from abc            26,821              10,284
clock gates (ICGx1)             0                   447
flops                           23,909              23,909
flops with a name of the RTL    23,891              23,891
==============================  ==================  ==================

The minimum group is five registers. An ICGx1 has a clock pin of 2.14 fF and an
area of 0.262 um2, against 0.46 fF for the clock pin of an SDFHx1 and 0.087 um2
for an AO21x1. From five registers up a gate loads the tree less than the
registers it takes off it, and saves area. Of the 521 enable groups, 58 hold one
register and 16 hold four, and these keep their multiplexers.

The register names are unchanged: 18 flops had no name of the RTL in either
netlist.

Floorplan and constraints
-------------------------

On the RTL of 07:08, with 113,036 cells from Yosys, the floorplan gave:

::

   floorplan: cells 15868.3 um2, macros 3651.6 um2, die 158.544 x 237.600 um, core 36819.0 um2, utilization 53.0%
   scan_swap: 23843 flops swapped to SDFH, 16 left out
   scan_swap: 447 clock gates take scan_en, 2 keep a tied test enable
   scan_swap: tied test enable kept on u_emu_occ.u_capture_gate
   scan_swap: tied test enable kept on u_link_occ.u_capture_gate

With scan_en held at 1 in shift mode, OpenSTA passed no rising edge through
the gates, and check_setup failed:

::

   Warning: There are 923 unconstrained endpoints.

The falling arc of the ASAP7 gate carries the condition ``(ENA) + (!ENA * SE)``,
which is true under SE = 1 and then disables the unconditional arc. The flow
now reads a run-time copy of each sequential library without that condition,
as the sign-off timer does. check_setup was then clean in func, capture and
shift, and every constraint file matched its objects.

Global placement stitched the chains through the gated registers:

::

   scan_stitch: 23843 flops in 32 chains, mean 745.1, longest 769 (limit 782), shortest 100

Results
-------

=====================================  ====================  ====================
item                                   last run without      this run
=====================================  ====================  ====================
cells (Yosys)                          166,279               113,036
scan-ready cell area                   19,135 um2            15,868 um2
die                                    171.072 x 256.500 um  158.544 x 237.600 um
=====================================  ====================  ====================

The two columns come from different RTL, so only the synthesis table above
isolates the clock gates. Equivalence of the gated netlist was not run here.
The clock tree through the gates was not built.
