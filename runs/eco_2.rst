Run eco_2: the ECO stage without a second detailed route
========================================================

The ECO stage of release_1 (buffers for slew and hold on the extraction,
then the 381 changed nets routed again) was run to its end on a copy of
release_1's routed database, with 8 threads and the machine nearly to
itself, to time its detailed route. The router got guides for the changed
nets only, yet it did the work of a whole route: pin access for every cell,
then a first pass over every clip of the die, while its memory climbed
faster than in the full route. The kernel stopped it a fifth of the way into
that pass::

  [INFO DRT-0267] cpu time = 02:45:28, elapsed time = 00:20:59, memory = 7704.66 (MB)   (pin access)
      Completing 10% with 0 violations.
      elapsed time = 00:04:45, memory = 21759.21 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:10:38, memory = 36123.02 (MB).
  Out of memory: Killed process 19320 (openroad.bin) total-vm:45004096kB, anon-rss:43863160kB

The full route of release_1 held 17.9 GB at the same point of its first
pass and peaked at 34.3 GB, so a routed database given back to the router
needs more memory than the machine's 48 GB, whatever the number of changed
nets. A trial of the full route with ``MALLOC_ARENA_MAX=2``, to see whether
the growth was the allocator's, ran pin access at 6.4 of 13 threads and had
not finished it after 22 minutes (14 min 37 s at 12 threads without the
setting), so it was stopped and the setting is not used.

Cause and fix
-------------

Every repair of the stage now swaps a cell for another threshold voltage of
the same cell. The three ASAP7 libraries draw each cell with the same
outline, pins and obstructions, and differ only in the implant layers of
the abstract, which a comparison of all 212 cells of the three LEF files
showed. The routing therefore stays valid, no net is routed again, and the
stage has no detailed route. Slew is repaired by making the driver of each
pin over its limit one step faster where it keeps 10 ps of hold, and hold at FF in func, capture and shift by slowing the data-path cell nearest
each failing endpoint, one step a pass, where the cell has 30 ps of setup
slack in func and capture. The parasitics of the start's extraction serve
every mode, since no wire changes, and the grid's rail vias are cleared
again beside any cell whose new variant has V1 cuts near its edge.

Result on release_1's routed database
-------------------------------------

``flow/eco.tcl`` of this change, on a copy of release_1's
``5_2_route.odb`` with 4 threads (38 min, peak 6.1 GB)::

  eco: 143 threshold voltage swaps (16 for slew, 114, 0 and 13 for hold in func, capture and shift), no net routed again
  eco: setup wns 2.6 to 2.6 ps, hold wns -9.9 to 0.8 ps, slew violations 46 to 0
  eco: on the start's extraction, shift hold -3.7 to -1.7 ps
  eco: on the start's extraction, capture hold -1.1 ps before its swaps and setup 2.6 ps after them

=============================  ===============  ===============
figure (flow's timer, SS/FF)   before           after
=============================  ===============  ===============
setup, func                    +2.6 ps          +2.6 ps
hold, func                     -9.9 ps          +0.8 ps
hold, shift                    -3.7 ps          -1.7 ps
hold, capture                  -1.1 ps          -1.1 ps
slew violations                46               0
nets routed again              381 (planned)    0
=============================  ===============  ===============

The swaps do not close hold in the test modes. A timing session on the
result with the fast corner alone reads capture -1.7 ps from ``lrx_data[247]``
through two RVT buffers to an LVT scan flop, and the shift misses run from
``ereq_wr_stored`` through RVT gates, so no cell on those paths has a slower
variant. These misses come from the drift between the global route stage's
placement estimates, where hold is repaired to a 10 ps margin, and the
extraction; they are to be mended there, ahead of the detailed route.

In the release chain
--------------------

The first version also repaired setup with ``repair_timing -sequence
vt_swap`` and every other move turned off. On release_2's routed database
it crashed at its first swap, after the stage's own slew swaps had taken
the slew violations from 31 to 4::

  0* | ... | -16.489 | -22113.9 | -150.7 | 24 | _208109_/ENA
  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

On release_1's database the same call had found no setup violation and so
never swapped. The stage now leaves setup to the stages before routing and
swaps only through ``replace_cell``, which did not crash in either run.

Not run
-------

The result was not routed, filled or signed off; the figures are the flow's
own timer on the start's extraction. Whether a swapped cell's GDS has V1
cuts that its abstract does not show beside a router's via was not checked
beyond the rail vias; the sign-off's DRC is the check.
