Runs place_9, cts_5 and grt_3: the frozen RTL from synthesis to global route
==========================================================================

One chain of ``make route THREADS=12`` in ``build/flow``, started on commit
0be8a55 (synthesis that keeps state codes and counter words, the frozen
outline in the floorplan script). Each stage copies the flow's scripts when
it starts, so later stages ran the scripts of later commits: the clock stage
that of 04053d7 (double spacing on the trunk in place of double width), the
global route stage that of 6278b91 (per-layer adjustments, and the scan
flops turned clear of the grid's rail vias).

========================  ======  =========================================
stage                     time    result
========================  ======  =========================================
synthesis                 382 s   117,101 cells, 5,814 SLVT (5.0%)
floorplan, grid           163 s   utilization 52.9% at the start, 53.5% with scan cells and taps
global placement, scan    178 s   32 chains, mean 780.5, longest 817 (limit 819), overflow 0.099
resize, timing repair     1,869 s setup -733.3 to -1.0 ps, hold +10.0 ps, 119,803 cells with taps
clock tree                2,002 s setup +0.06 ps at SS, hold +4.80 ps at FF
global route and repair   4,190 s setup -21.6 ps, TNS -2,007 ps, hold +7.5 ps, 1 gcell over
========================  ======  =========================================

Clock stage (cts_5). Synthesis that keeps the state codes changed little
here: 4,095 clone gates of 476 (4,133 in cts_4), late mean arrivals of
314.4 ps on link_clk and 317.8 ps on cfg_clk after 6 delay buffers. Setup
repair started at -272.8 ps (847 endpoints) and ended at +0.13 ps; hold
repair inserted 2,477 buffers for 2,081 endpoints.

Global route (grt_3). The new layer adjustments left one gcell one track
over its horizontal capacity, at (103.7, 179.6) um. The stage ran 4,190 s
against 2,255 s for grt_2, most of it in setup repair (2,155 s against about
600 s)::

  clear_rail_vias: 71754 grid V1 cuts, 25021 cells with cuts near their edges, 561 turned, 1 still beside a grid cut
  final |  29 |  274 |  171 |  20 |  79 | +0.1% |    5.008 | -21851.1 | 0.0 | 0 | ingress_wr_data\[146\]$_DFF_P_/D
  [INFO RSZ-0046] Found 1566 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1609 hold buffers.
  global_route: setup wns -95.2 to -21.6 ps, tns -2007 ps, hold wns -26.7 to 7.5 ps
  global_route: 454 slew, 0 capacitance and 0 fanout violations, design area 24183 um2, utilization 63.1%

Setup repair reached +5.0 ps, and the hold buffers with the routes they
changed took it to -21.6 ps. A report on the saved database (routed again
globally, so its figures differ a little: -39.8 ps setup, -8.9 ps hold)
shows the worst paths inside ``u_link_tx``, from ``ans_dec`` to
``ans_store``, 27 cells deep, with one buffered net of 53 loads whose far
end sees 235 ps of slew.

The slew misses fell from 2,745 to 454 (664 on that second report), but 644
of them are still test-enable pins of cloned clock gates, at up to 761 ps
against 320 ps: one BUFx24 (``wire9670``) drives 196 of them. The clock
stage freed scan_en for its repair_design, on parasitics estimated from
placement; this stage's repair held scan_en at 0 and passed them by.

Fixes for the next run, committed after this stage had started: the global
route stage frees scan_en for its repair_design too, and repairs setup once
more after hold; the ECO stage does the same on the extracted routing.

Detailed route (route_2)
------------------------

The detailed route stage (``flow/detail_route.tcl`` of commit c02cdae, at
most 20 iterations) ran on grt_3's database with 12 threads, 28 to 32 GB,
and ended clean in 7,580 s::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

=========  ==========  ===========  ==========  ===========
iteration  route_1     elapsed      route_2     elapsed
=========  ==========  ===========  ==========  ===========
pin acc.               12 min                   13 min 26 s
0          41,882      34 min 24 s  30,231      36 min 43 s
1          5,500       38 min 38 s  2,522       46 min 18 s
2          4,021       27 min 11 s  1,337       20 min 25 s
3          258         13 min 15 s  12          7 min 9 s
4 to 6     87, 72, 66  2 to 6 min   4, 4, 0     under 1 min
8 on       39 to 71    not ended
=========  ==========  ===========  ==========  ===========

route_1's markers from iteration 8 on were all Rect Only on M5 and M6;
route_2 had none, with the trunk at double spacing and the layers' own
width. Its last 12 markers were end-of-line, spacing and short markers on M2
and M3 that the router cleared. With the new global-route adjustments, M2
and M3 carry 138,446 and 286,129 um of wire (221,693 and 386,308 in
route_1), M5 and M6 184,960 and 126,337 um (105,448 and 62,497); the total
fell from 998,430 to 980,068 um and the vias from 1,485,490 to 1,357,746.
The first two iterations were not quicker, though: 83 minutes against 73.
