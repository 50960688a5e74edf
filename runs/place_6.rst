Run place_6: the CI targets and the placed database in build/flow
=================================================================

This run rebuilt ``build/flow``, the folder that CI and sign-off read, with the
targets of the top Makefile (``make flow-check place early floorplan-check``)
on commit 9a5f89c and the RTL of 10:39. Synthesis now keeps registers out of
the memories' read ports, so 4 flops are left without a name of the RTL
instead of 18.

::

   1_synth: 289 s
   cells 112753
   2_floorplan: 65 s
   floorplan: cells 15909.2 um2, macros 3651.6 um2, die 158.652 x 238.140 um, core 36929.0 um2, utilization 53.0%
   3_pdn: 21 s
   4_1_global: 104 s
   scan_stitch: 23921 flops in 32 chains, mean 747.5, longest 770 (limit 784), shortest 100
   4_1_check_shift: 31 s
   4_1_check_capture: 31 s
   4_2_resized: 232 s
   resize: 0 slew, 0 capacitance and 0 fanout violations
   4_place: 873 s
   repair_timing: setup wns -822.1 to 0.0 ps, tns -421319 to 0 ps in 2 rounds
   repair_timing: hold wns 10.0 ps after 2 rounds, design area 21424 um2, utilization 58.0%
   repair_timing: 0 slew, 0 capacitance and 0 fanout violations
   repair_timing: 115634 cells with taps, slvt 6889 (6.0%)

=============  =========  =========  =========  =========
mode, corner   setup WNS  setup TNS  hold WNS   failing
=============  =========  =========  =========  =========
func, SS       0.0 ps     0          22.1 ps    0
func, FF       225.0 ps   0          10.0 ps    0
capture, SS    0.0 ps     0          22.1 ps    0
capture, FF    265.0 ps   0          10.0 ps    0
=============  =========  =========  =========  =========

The worst setup paths are ``u_link_tx.p1_hdr`` from ``u_link_tx.ans_dec1[1]``
(26 cells, 18 of them buffers or inverters) and ``u_snoop_filter.f1_op`` and the
low filter macro's address from ``u_snoop_filter.model_rd``, all within 4 ps of
zero.

CI part
-------

The part of CI that belongs to the flow took 8 min 25 s from synthesis to the
mode checks (``flow-check``), on a machine shared with other jobs. The early
sign-off stopped at once because another run was writing to
``build/signoff/early``:

::

   SIGNOFF ERROR: another run is using /var/cache/csa-build/signoff/early; give another --out

Run again on the same database with another output folder, it passed in
3 min 21 s:

::

   PASS  placement    2 of 2 items passed, 14 s
   PASS  sdc          35 of 35 items passed, 198 s
   SIGNOFF PARTIAL csa (not signed off): 5 passed; not run: ...

The floorplan check gave 0 faults on both the global placement (53.6%) and the
placed database (58.0%).

A copy of the repository with every file dated later than the databases was
then pointed at this build folder, and ``make flow-check place`` in it rebuilt
nothing (3 s), since no stamp changed.

Not checked
-----------

The clock tree, routing, equivalence and the scan shift simulation were not
run on this database. Slack rests on ideal clocks and estimated parasitics.
