Run eco_4: the ECO stage again on release_2's routed database
============================================================

Release_2's sign-off failed its routing, DRC and LVS checks on markers
that its detailed route had not reported (34,113 router-checker markers,
29,149 V1.M2.EN.2), while route_3, which went to the sign-off without the
ECO stage, passed all three. This run finds the cause, mends the stage,
and runs it again from release_2's ``5_2_route.odb`` to the GDS and the
whole sign-off (build folder ``rel2b``, branch ``eco-rerun`` at af25695,
whose flow differs from 2c2bdab only in the ECO stage).

Cause
-----

Both databases were written out as DEF, each in a session of its own, and
the routed database once more after ``extract_parasitics`` in the same
session. The extraction alone changed every net's wiring, and the ECO
stage's swaps changed none (the NETS sections after the extraction and of
``5_3_eco.odb`` are the same, line for line):

=================================  ============  ==========================
DEF of                             size          patches (``RECT``)
=================================  ============  ==========================
``5_2_route.odb``                  158.3 MB      242,812
``5_2_route.odb``, extracted       80.7 MB       3
``5_3_eco.odb`` of release_2       80.7 MB       3
=================================  ============  ==========================

OpenRCX orders each net's wires as it extracts them, and the ordered
wires no longer hold the router's patches, the small rectangles that it
adds on M2 and M3 for minimum area and for the enclosure of V1 and V2.
The ECO stage extracted, swapped cells and then saved the database, so the
saved routing lacked them. Net ``_000000_`` shows it: routed, its last
segment is ``NEW M3 ( 113265 202230 ) RECT ( -9 -23 9 0 )``; after the
extraction the patch is gone.

Fix
---

The extraction runs in a session of its own (``flow/eco_extract.tcl``,
make target ``5_3_eco_start.spef``), which never saves the database, and
the ECO stage reads the SPEF. The extraction that the stage makes after
its save, for its closing figures, saves nothing. The stage also gained
two kinds of swap (commit d19f77f):

- setup: every cell on a path short of a 3 ps margin is made one step
  faster where its output keeps 10 ps of hold slack in this mode and in
  the modes judged before it;
- hold: where a path has no slower cell left, the endpoint's register is
  tried at the other threshold voltages and kept where the endpoint's
  slack rises and the register's own setup slack stays above the guard.

The first run of this version stopped on the capture constraints (an
assertion in ``sta::Properties::getProperty(sta::PathEnd*)``): the
register trials read paths found before their own swaps, which a swap
frees. The endpoints are now listed before any swap (d5c6521, cherry-picked
here as af25695).

ECO result
----------

On release_2's routed database, 1,413 s, the flow's own timer on the
start's extraction::

  eco: func, 16 slew, 12 setup and 24 hold swaps, setup -0.4 ps, hold -2.2 ps, slew violations 3
  eco: capture, 0 hold swaps, hold -3.9 ps, setup -0.4 ps
  eco: shift, 1 hold swaps, hold -2.2 to -2.2 ps
  eco: 53 threshold voltage swaps (16 for slew, 12 and 0 for setup in func and capture, 24, 0 and 1 for hold in func, capture and shift), no net routed again

=============================  ===========================  ===========================
figure (flow's timer)          release_2's ECO stage        this run
=============================  ===========================  ===========================
setup, func and capture, SS    -16.5 ps                     -0.4 ps
hold at FF, func               -4.9 ps                      -2.2 ps
hold at FF, capture            -6.6 ps                      -3.9 ps
hold at FF, shift              -4.2 ps                      -2.2 ps
slew violations                3                            3
swaps                          39                           53
=============================  ===========================  ===========================

The setup that is left runs from ``u_snoop_filter.u_responder.head_code[1]``
to the enable of the cloned clock gate ``_208109_``. Every cell on it is
SLVT already, and 391 ps of its 882 ps from the clock pin go through 22
buffers in a row (21 BUFx12f), the buffering that slew repair gave the
head select's 1,866 loads.

Sign-off
--------

``make signoff THREADS=12`` in the same build folder went on to the fill,
the GDS and the whole sign-off. The sign-off was stopped after 78 minutes,
when the machine ran short of memory beside release_3's detailed route,
so its routing check, which comes last, did not finish and no verdict was
printed. Every other check had ended::

  FAIL  drc          3 of 4 items passed, 1361 s
        fail pending/*: nothing fails under the pending row csa:drc: remove the row
        note: 81377 markers lie in 19 rules that stock blocks break too, and are not judged
  FAIL  lvs          7 of 8 items passed, 1660 s
        fail pending/*: nothing fails under the pending row csa:lvs: remove the row
  OPEN  slack        67 of 72 items passed, 1752 s
        fail setup/func/SS: -0.000449 ns (at least 0), u_snoop_filter.u_responder.head_code[1]$_SDFFE_PP0P_/QN to _208109_/ENA; 1 of 55441 endpoints miss
        fail hold/func/FF: -0.002405 ns (at least 0), lrx_data[252] to u_link_rx.beat_data[252]$_DFF_P_/D; 2 of 55301 endpoints miss
        fail hold/shift/FF: -0.002174 ns (at least 0), ereq_wr_stored[205]$_DFF_P_/QN to ereq_wr_stored[339]$_DFF_P_/SI; 2 of 55473 endpoints miss
        fail hold/capture/FF: -0.004241 ns (at least 0), lrx_data[252] to u_link_rx.beat_data[252]$_DFF_P_/D; 2 of 55301 endpoints miss
  OPEN  electrical   13 of 19 items passed, 1727 s
        fail slew/func/SS: 3 pins over; worst u_emu_rx.beat_data[157]$_DFF_P_/D 0.3404 ns (at most 0.32)

DRC and LVS pass: each fails only because its pending row has nothing
left to cover. The database wires that release_2's GDS lacked, and the
29,149 V1 enclosure markers, are gone with the patches kept. The IR drop,
power, clocks, constraint, crossing, equivalence, bench, coverage and
mutant checks passed as in release_2. The sign-off's slack agrees with the
stage's own timer: setup -0.45 ps on one endpoint, hold -2.4, -4.2 and
-2.2 ps at FF in func, capture and shift.

Not run
-------

The routing check did not finish, so the router-checker markers of
release_2 are not yet shown to be gone on a database saved without the
extraction; the DRC deck's V1 and M2 classes, which the lost patches had
broken, are. Of the own checks only the controller, register and reset
simulations ran; the utilization check failed as in release_2 and stopped
the rest (the own checks now go on after a failure, f92a401).
