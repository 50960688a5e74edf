Run place_3: placement lost to a script edited during the run
=============================================================

This run used the staged flow of commit 36e9ab4 on the RTL of 08:20.
Its checks after global placement passed, and ``flow-check``, the target
that stops there, took 8 min 58 s on a loaded machine:

::

   1_synth: 269 s
   2_floorplan: 58 s
   3_pdn: 17 s
   4_1_global: 127 s
   scan_stitch: 24231 flops in 32 chains, mean 757.2, longest 784 (limit 795), shortest 100
   4_1_check_shift: 33 s
   4_1_check_capture: 31 s

The RTL changed again before ``make place`` was started, so synthesis ran a
second time (115,390 cells) and the later stages followed it. Timing repair
closed setup as in place_2, and then the stage stopped on its last lines:

::

   repair_timing: setup wns -841.9 to -0.8 ps, tns -436770 to -5 ps in 4 rounds
   repair_timing: hold wns 10.0 ps after 2 rounds, design area 21447 um2, utilization 57.0%
   repair_timing: 116024 cells with taps, slvt 7997 (6.9%)
   Error: repair_timing.tcl, 68 invalid command name "}"
   make: *** Deleting file 'build/pd/r3/4_place.odb'

Cause and fix
-------------

Two lines had been added to ``flow/repair_timing.tcl`` while the stage ran.
OpenROAD reads its script as it runs, so the end of the file was read at the
wrong offset. Each stage now runs its own copy of the flow scripts, made in
``build/.../scripts/<stage>/`` when the stage starts, so that edits in the
working tree cannot reach a running stage. Runs of the flow in other build
folders that were in progress at that time can have failed the same way.

Figures
-------

=======================  =================  =================
item                     after 4_2_resized  after repair
=======================  =================  =================
setup WNS, SS            -841.9 ps          -0.8 ps
setup TNS, SS            -436,770 ps        -5 ps
hold WNS, FF             not measured       10.0 ps
hold buffers             0                  424
design area              not measured       21,447 um2
utilization              not measured       57.0%
cells with taps          not measured       116,024
=======================  =================  =================

The placed database was deleted by make, so no timing report by mode and no
floorplan check was made on this run.
