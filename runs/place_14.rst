Runs place_14, cts_10 and grt_7: buffer trees by location on data nets of 200 loads and more
==========================================================================================

Why: in release_2, eco_4 and release_4 the worst setup path after the
clock tree and after global routing starts at the snoop responder's
``head_code``, whose select net reaches 1,866 loads. Slew repair buffers
such a net as a chain that follows its route: on release_2's routed
extraction the path runs through 22 buffers in a row (391 ps at SS) before
its logic, with every cell SLVT (runs/eco_4.rst).

Change (branch ``side-gain``, commit c52fd6b and a comment fix after it):
the resize stage gives every signal net of 200 loads or more, with no
port and no clock pin among its loads, a tree of buffers built by the
location of its loads, before ``repair_design``. The tree procedures are
the clock stage's (clustering by location, 24 loads a buffer, BUFx4 at the
leaves and BUFx8 above them), moved from ``flow/cts.tcl`` into
``flow/location_tree.tcl``, which both stages now source. The held ports'
own buffers (scan_en, test_mode, scan_in) are left to the repair.

What ran: ``make grt THREADS=1`` from release_4's global placement (the
same synthesis, floorplan, grid and placement, stamps equal), beside
release_4's chain, so its times are not comparable with the chain's.

Results, against release_4's stages on the same RTL and flow otherwise:

==============================  ======================  ======================
figure                          release_4 (place_13,    this run (place_14,
                                cts_9, grt_6)           cts_10, grt_7)
==============================  ======================  ======================
nets given a tree               none                    46, with 5,205 buffers
placement setup, SS             -760.4 to +29.5 ps      -579.6 to +29.4 ps
placement hold, FF              +10.0 ps                +10.0 ps
placement area, cells           22,581 um2, 122,369     22,777 um2, 125,215
clock tree: setup after tree    -293.7 ps               -233.5 ps
clock tree: setup after repair  -15.2 ps (TNS -124)     -9.3 ps (TNS -55)
clock tree: hold                +4.7 ps                 +4.8 ps
global route: setup             -55.8 to -25.8 ps       -17.6 to +14.6 ps
                                (TNS -445 ps)           (TNS 0)
global route: capture setup     -61.1 ps                -3.4 ps
before its last repair
global route: hold, FF          +18.0 ps in every mode  +18.0 ps in every mode
global route: slew misses       0                       1 (0 on placement
                                                        estimates)
global route: area, util.       26,094 um2, 68.1%       26,273 um2, 68.5%
global route: cells with taps   147,096                 149,736
==============================  ======================  ======================

The flow's own lines::

  resize: 46 nets of 200 loads or more on trees of 5205 buffers
  cts: after the tree and repair_design, setup wns -233.5 ps, tns -29645 ps, hold wns -23.3 ps
  global_route: setup wns -17.6 to 14.6 ps, tns 0 ps, hold wns -18.4 to 18.0 ps
  global_route: shift hold wns -105.2 to 18.0 ps
  global_route: capture hold wns 16.4 to 18.0 ps
  global_route: capture setup wns -3.4 ps before the last setup repair
  global_route: 1 slew, 0 capacitance and 0 fanout violations, design area 26273 um2, utilization 68.5%

The clock stage's worst path still starts at ``head_code`` and ends at a
cloned clock gate's enable, as in release_4, at -9.3 ps against -15.2 ps. After global
routing the design meets setup with 14.6 ps of margin where release_4's
stage ends 25.8 ps short on 35 endpoints, for 0.7% more area. The one
slew pin that the stage counts on its global-route estimate was not
identified: a session on the saved database, with placement estimates
since the saved database keeps no global routes, counts none.

Not run: detailed routing and the sign-off of this database. A first try
of the same aim with ``repair_design -buffer_gain 4`` inserted 33,113
buffers and was dropped without a record of its own.

Decision: taken into the flow (merged into main after this record), to
be judged on a routed database by the next release chain.
