Run final_trial: the final stage, GDS and the layout and deck checks on grt_2
=============================================================================

Why: no final database or GDS had ever been built, so the last stages and
the sign-off's layout and deck checks had never run. This trial took the
globally routed database of run grt_2 (no detailed wires) through the final
stage, the GDS and extraction in scratch folders, to find faults in them
before a routed database exists.

Final stage (``flow/final.tcl``), 3 threads:

- First start: ``[ERROR DPL-0050] No fillers found for LVTN.`` The fill
  offered only the R cells; the design holds L, R and SL cells. The stage now
  offers all three flavours, and placed 471,760 fill cells in 2 min 28 s.
- GDS: ``RuntimeError: Cannot determine format from filename in
  Layout.write``; the stage streamed to ``6_final.gds.part``, and KLayout
  takes the format from the name. It now streams to ``6_final.part.gds``.
  The GDS (51 MB) then merged with two warnings only, both for the macros
  that have no layout (``GDS_ALLOW_EMPTY``).

``signoff run signoff/csa.toml --only layout,decks`` on that database
(``-D flow=build/derisk``, 3 cores):

- placement, grid, macros and antenna had nothing failing but their
  pending rows ("nothing fails under the pending row"); antenna notes that
  the kit has no antenna rules.
- routing and lvs: every signal net open, as expected without detailed
  wires; power and ir: "extraction found no routed net".
- drc, 1,763 s, on 85 of 425 windows: 63 markers of V1.S.3 (corner spacing
  between two V1 cuts without M2 end-caps, 30 nm) and 19 of V1.S.4; 57,405
  markers in 13 rules that stock blocks also break, which the check does not
  judge.

Diagnosis, from the GDS (KLayout, shapes on V1 around each marker): every
V1.S.3 marker paired a V1 cut inside an SDFHx1 with a cut of the grid's
M1-to-M5 via stack on the rail (for example SDFHx1's cut at x 12.114 to
12.132 um, y 145.746 to 145.764 um, and the grid's at 12.135 um on the rail
at y 145.800 um: 27 nm apart). That cut of SDFHx1 is not in the cell's LEF
obstructions, so neither placement nor routing can see it. Every V1.S.4
marker lay inside a DFFASRHQNx1 (two of its own cuts), which also has cuts
near its edges.

Fix: ``flow/cell_v1.py`` lists, from the kit's cell layouts, the V1 cuts
within 45 nm of a cell's top or bottom edge (123 cuts in 36 cells);
``flow/rail_vias.tcl`` turns each cell whose cut would stand within the
deck's spacing of a grid cut about its vertical axis, and the global route
stage calls it before routing and after each legalization. The first
version turned cells about their origin and left 628 overlaps (a second
drc run then found NSELECT.PSELECT.AUX.1, V0.LIG.A.1 and V0.LISD.EN.3); the
cell's box is now kept in place, and check_placement passes.

After the fix, on the same database: 509 cells turned, none left;
``signoff run --only drc`` (942 s, the same 85 windows) found no judged
marker ("nothing fails under the pending row csa:drc"), so the V1.S.4
markers inside DFFASRHQNx1 went with the grid's cuts beside them too.
Only the sampled windows were checked, and detailed wires were absent.

An ECO trial (``flow/eco.tcl`` up to its detailed route, on the same
database with placement-estimated parasitics in place of extraction, which
found nothing to extract) ran repair, legalization, the pin comparison (111
nets to route again) and the incremental global route without error.
