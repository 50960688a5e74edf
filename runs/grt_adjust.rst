Run grt_adjust: global-route layer adjustments on the database of cts_4
=======================================================================

Why: route_1 spent 73 minutes in its first two detailed-route passes
(41,882 and then 5,500 markers), while global routing had left M5 to M7
three quarters empty. The upper layers are the cheaper place for long
wires, and lighter M2 and M3 guides leave the router room for pin access.

What ran: ``global_route -congestion_iterations 100 -verbose`` alone (no
repair) on ``5_cts.odb`` of run cts_4 (``build/flow2``), 2 threads,
signals on M2 to M7 and clocks on M4 to M7, once with the flow's adjustment
of 0.25 on every layer (base) and once each with two sets of per-layer
adjustments. Each took 80 to 110 s. The tool's final congestion report,
demand per layer (usage of the reduced capacity in brackets):

=====  ==================  ==================  ==================
layer  base: 0.25 all      0.5 / 0.4 / 0.25 /  0.65 / 0.5 / 0.3 /
                           0.15                0.1
=====  ==================  ==================  ==================
M2     416,963 (43.05%)    318,700 (49.44%)    232,339 (55.96%)
M3     616,655 (50.30%)    509,799 (54.29%)    455,905 (55.98%)
M4     319,714 (33.98%)    369,145 (39.23%)    392,530 (46.62%)
M5     212,378 (22.62%)    309,210 (29.41%)    351,455 (33.10%)
M6     119,713 (18.81%)    166,904 (23.03%)    227,150 (27.60%)
M7     22,347 (3.47%)      30,006 (4.07%)      33,619 (4.00%)
total  overflow 0          overflow 0          overflow 0
=====  ==================  ==================  ==================

Wire length was 1,226,266, 1,225,886 and 1,222,994 um; vias 1,185,025
for the base and 1,233,990 for the middle set.

Decision: the flow takes the third set (0.65 on M2, 0.5 on M3, 0.3 on M4,
0.1 on M5 to M7) in ``flow/global_route.tcl``: it moves 185,000 units of
demand off M2 and 161,000 off M3 with no overflow. Whether the detailed
router then runs faster is for the next routed run to show; this record
measured global routing only.
