Run place_7: output buffers renamed for the scan shift simulation
=================================================================

The scan shift simulation (``scripts/scan_sim.sh``) on the database of place_6
stopped while compiling its testbench:

::

   scan_shift_sim: 32 chains, 23921 flops, lengths 100 to 770
   build/dft/scan_sim/scan_shift_tb.sv:54: syntax error
   FAIL scan_shift_sim compile

``buffer_ports`` names its cells ``output1``, ``output2`` and so on, and the
netlist reader of the simulation takes a line such as
``BUFx2_ASAP7_75t_L output1000 (.A(net2679), .Y(ltx_data[174]));`` for a port
declaration. The resize stage now gives each of these buffers the name of its
port (``ltx_data_174_buffer``). On a copy of the place_6 database with the 617
buffers renamed, the simulation passed, so the rest of the netlist was read
correctly.

The resize and repair stages of ``build/flow`` were then run again on the
same RTL (commit 78e48ec with the change to the resize stage). Synthesis,
floorplan, power grid and global placement were not run again, since their
stamps had not changed.

::

   4_2_resized: 280 s
   resize: 0 slew, 0 capacitance and 0 fanout violations
   4_place: 743 s
   repair_timing: setup wns -822.1 to 0.0 ps, tns -421319 to 0 ps in 2 rounds
   repair_timing: hold wns 10.0 ps after 2 rounds, design area 21424 um2, utilization 58.0%
   check_floorplan: die 158.652 x 238.140 um, placed utilization 58.0%, 0 faults
   scan_shift_sim: 32 chains, 23921 flops, lengths 100 to 770
   SCAN PASS 32 chains
   PASS scan_shift_sim

The timing figures are those of place_6 to the tenth of a picosecond, in both
modes and at both corners. The simulation shifts through the registers behind
the 455 functional clock gates, whose test enable is on scan_en, so shift mode
works with the gates in the netlist.

Not checked
-----------

The clock tree, routing and equivalence were not run on this database.
