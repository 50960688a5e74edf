Run pdn_1: the power grid's rail straps and rail-via end-caps
===========================================================

Why: the whole sign-off of route_2 failed on two rules at the grid's rails.
The static drop was 4.47% on VSS and 4.34% on VDD at SS against 3%, at
133.3 mW, and the deck found 73 V1.S.3 markers in its 85 sampled windows,
each between a router via and a cut of the grid's M1-to-M5 via stacks.

Cause of the drop
-----------------

The worst VSS pin, ``_163584_`` at (34.128, 100.44), sits at the start of a
row beside the lower snoop RAM. The VSS strap that would serve it falls into
the macro's halo, so the row's rail is fed from one side, through the stack
at x 39.18. A BUFx24 of the emu_clk tree (46.8 uW, 77 uA) sits 4.5 um from
that stack. Summing current times resistance along the rail segments of the
sign-off's ``VSS.current.csv`` (M1 at 1.268 ohm a square, 70 ohm/um for the
18 nm rail) gives 24.8 of the 28.2 mV on M1 and 3.4 mV in the stack and the
grid above. The worst VDD pin (54.648, 228.15) is the same case beside the
ingress line buffers. Only 83 of 603,653 VSS pins dropped more than 2%, all
within 3.7 um of the row starts beside the snoop RAMs.

Grids tried
-----------

Each grid replaced the grid of route_2's final database (``6_final.odb``:
123,630 cells with fill, repair buffers and routing), and the sign-off's own
check ran on it (``signoff run signoff/csa.toml --only ir -D stage=6_final
-D flow=build/<grid>``, 2 jobs, 29 to 35 minutes each). A placed database
cannot serve, since on place_9 the check stopped with "extraction found no
routed net". Route_2's own grid, rebuilt the same way on a copy, came out
with the same shapes and via counts.

=======================================  ===========  ===========
grid                                     VSS drop     VDD drop
=======================================  ===========  ===========
M1 rails, M5 every 5.4 um (route_2)      4.47%        4.34%
M1 rails and M2 rails, M5 every 5.4 um   1.64%        1.89%
M1 rails, M5 every 2.7 um                1.98%        2.11%
the same with M2 end-caps (taken)        1.98%        2.11%
=======================================  ===========  ===========

With straps every 2.7 um the old worst pin drops 12.1 mV. The new worst
pins (12.5 mV on VSS at (95.445, 32.4), 13.3 mV on VDD at (68.688, 32.67))
lie in the short rows between the egress line buffers, 7.6 mV of it along
2.3 um of rail. The figures include the repair buffers and the fill, since
they came from the final database. M2 rails over the M1 rails, joined by
pdngen's continuous V1 arrays, did a little better (10.3 mV at a BUFx24 of
the emu_clk tree beside the snoop RAM, 11.9 mV on VDD) but were not taken,
for the routing reason below.

Routing resources
-----------------

``global_route -verbose`` alone, with the flow's layer adjustments and
``clear_rail_vias`` first, on cts_5's ``5_cts.odb``, 2 threads, 2 minutes
each. The M2 rails ran without ``clear_rail_vias``, which had not finished
after 45 minutes on their continuous V1 arrays. Capacity is the tool's
resource before adjustment; the share taken is against the same database
with no grid.

=====  ===============  ===============  ===============
layer  route_2 grid     M2 rails         M5 every 2.7 um
=====  ===============  ===============  ===============
M2     1.8%             16.9%            3.5%
M3     4.1%             4.1%             7.9%
M4     2.0%             2.0%             3.8%
M5     6.5%             6.5%             11.3%
M6     12.2%            12.2%            12.2%
M7     11.1%            11.1%            11.1%
=====  ===============  ===============  ===============

All three ended with no overflow. Demand over the derated capacity was 55.2,
55.6, 45.7, 32.9, 28.3 and 5.5% on M2 to M7 for route_2's grid, and 54.7,
56.1, 45.2, 34.9, 30.5 and 6.4% for straps every 2.7 um; wire length
1,219,505 and 1,217,830 um. M2 rails were not taken because in route_2,
45.9 of the 138.4 mm of signal M2 ran on the track over the rails (y a
multiple of 0.27 um). An M2 rail removes that track, which global routing
does not show.

Cause and fix of V1.S.3
-----------------------

The deck counts an M2 end-cap on a V1 cut only where M2 reaches more than
5 nm past it. pdngen's rail via puts M2 2 nm past its end cuts (5 nm with
the V2 via's M2), so the outer edges of each stack's three cuts have none.
A router via on the track beside the rail stands 27 nm from the rail's
cuts, and where it is also within a few nm sideways the pair breaks the
30 nm corner rule between two cuts without end-caps. The fix draws M2 15 nm
past the end cuts of every rail via (``flow/pdn.tcl``). Every grid cut then
has an end-cap, and such a pair falls under the 27 nm rule, which the track
pitch meets.

The deck's three V1 corner rules, run alone with KLayout:

===============================================  ======  ======  ======
GDS                                              V1.S.2  V1.S.3  V1.S.4
===============================================  ======  ======  ======
route_2, whole die                               0       288     5,194
route_2 with the end-caps added, whole die       0       0       5,194
trial window, new grid                           0       0       206
trial window with its end-caps removed           0       17      206
===============================================  ======  ======  ======

All 288 markers of route_2 had an edge on a rail line. For the second row
the caps were drawn into route_2's GDS as they stand, where some may touch
router wires, so only the V1 rules were read from it. The trial took a
window of 32.4 by 32.4 um at (114.48, 44.28) out of grt_3's ``5_1_grt.odb``
(4,379 cells, their 4,412 nets), built the new grid on it, ran
``clear_rail_vias`` (23 turned), global and detailed route with the flow's
settings (0 violations, 37 minutes on 2 threads under a loaded machine,
2.1 GB), fill, and the flow's GDS step. No constraints were read, so the
clock nets were routed with the signals. The kit's deck
(``asap7.lydrc``, 17 minutes) found markers only in rules that stock blocks
also break: M1.S.2 81, M1.S.6 9, LIG rules 9, V0.S.1 4, V1.S.4 206, M4.S.3
to S.5 322, M5.S.5 16, M8.S.8 22, M9.S.8 15, and the AUX.2 rules of the
grid's via arrays from V2 to V7, 181. A second window of 32.4 by 37.8 um
at (49.68, 1.08) held two line-buffer macros and their grid, unrouted; the
deck found only stock rules there too.

Changes
-------

- ``flow/pdn.tcl``: M5 straps every 2.7 um in place of 5.4; M2 end-caps on
  every rail via after pdngen (46,289 on the full floorplan).
- ``flow/rail_vias.tcl``: the routing keep-outs, never called, are gone.
- ``flow/detail_route.tcl``: unchanged.

Not checked: a routed database of the new grid, whose IR drop and DRC the
next chain and sign-off must show; the deck beyond the two windows; routing
time with the denser stacks, which take 3.8% more of M3.
