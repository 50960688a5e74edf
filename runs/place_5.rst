Run place_5: the committed flow from synthesis to placement
===========================================================

This run is the flow of commit ec23a94 on the RTL of 09:50, built by one make
call (``make flow-check place``) in an empty build folder, followed by the
floorplan check. Compared with place_4, the resize stage also releases
test_mode and the scan inputs for repair, and gives every output a buffer at
its pin.

::

   1_synth: 261 s
   2_floorplan: 70 s
   3_pdn: 21 s
   4_1_global: 110 s
   4_1_check_shift: 28 s
   4_1_check_capture: 24 s
   4_2_resized: 254 s
   resize: 8 slew, 0 capacitance and 0 fanout violations
   4_place: 374 s
   repair_timing: setup wns -586.0 to -2.7 ps, tns -215915 to -12 ps in 2 rounds
   repair_timing: hold wns 9.9 ps after 2 rounds, design area 21343 um2, utilization 58.0%
   repair_timing: 115450 cells with taps, slvt 6326 (5.5%)
   check_floorplan: die 158.544 x 237.600 um, placed utilization 58.0%, 0 faults

The part that CI runs, synthesis to the mode checks, took 514 s on a machine
shared with other jobs.

Timing
------

=============  =========  ==========  =========  =========  =========
mode, corner   setup WNS  setup TNS   failing    hold WNS   hold TNS
=============  =========  ==========  =========  =========  =========
func, SS       -2.7 ps    -12.4 ps    10         22.1 ps    0
func, FF       207.0 ps   0           0          9.9 ps     0
capture, SS    -2.7 ps    -12.4 ps    10         22.1 ps    0
capture, FF    247.0 ps   0           0          10.0 ps    0
=============  =========  ==========  =========  =========  =========

The second setup round changed nothing, so repair stopped 2.7 ps short. Seven
of the ten failing endpoints are ``u_link_tx.p1_hdr`` bits, from a flop that
synthesis left without a name (``_196951_``) through 29 cells, 17 of them
buffers or inverters. The other three are in ``u_snoop_filter``
(``snoop_front[0]`` from ``model_rd``, and ``f1_op`` from ``snoop_empty``).

Slew
----

Eight pins break the slew limit by up to 25 ps, all on one net: the output of
the SDFHx1 ``egress_wr_data[190]``, which drives six AOI21 gates up to 45 um
away and the scan input of the next flop. The scan flops are barred from
resizing (``SDF*`` is in the don't-use list that synthesis and placement share),
so repair can only buffer such a net. The last repair_design of the resize
stage found no violation within its 5% margin, and the eight were counted after
the legalization and mirroring that follow it. Nothing was changed for this
yet.

Not checked
-----------

Routing, equivalence and the scan shift simulation were not run on this
database, and slack rests on ideal clocks and estimated parasitics. The clock
tree built on it is recorded in Clock tree trial 3.
