Runs place_18, synth_1 to synth_6 and release_9: the starting utilization
========================================================================

Release 1.2 (chain release_7) signed off, but the project's cell check
failed on the starting utilization, the one own check that missed::

  floorplan: cells 16933.5 um2, macros 3651.6 um2, die 161.676 x 242.460 um, core 38331.7 um2, utilization 53.7%
  floorplan: scan-ready cells and taps 17129.4 um2, utilization 54.2%
  check_cells: starting utilization 54.2%, not 53%

The requirement is 53% in a rectangle 1.5 times as tall as wide, and the
project's check allows one point either way. The die cannot grow: the
frozen outline of 161.676 x 242.460 um is the die-area goal of 39,200 um2.
The outline was sized at 53.0% on the scan-ready netlist of the first RTL
freeze (the plan, Floorplan); the last RTL batch added 2,767 cells. To meet
the check in this outline, the scan-ready cells and taps must come to at
most 17,047 um2, and to 16,664 um2 for 53.0%.

Cause
-----

Flops are 45% of the synthesised area (25,156 flops, 7,339 um2 of
16,225 um2), and the RTL is frozen, so the mapping of the logic is what
can change. ``scripts/netlist_inverters.py`` on release_7's synthesised
netlist::

  inverters 11950
     8380  from flop   to logic
     1302  from flop   to flop D
     1004  from logic  to logic
      696  from flop   to flop D + logic
      303  from flop   to port or none
  loads of inverters on flop outputs: OA211x2 7706, DFFHQNx1 3557, AO21x1 1762, OA21x2 1717, ...

ASAP7's flops have only QN, and most of their inverters feed an OA211x2
(0.117 um2). The platform bars every fractional drive (``*xp*``) "to ease
congestion", and with it 30 inverting functions that the kit has at
fractional drive only, OAI211xp5 (0.087 um2) among them. Synthesis also
maps with the platform's delay script (``abc_speed.script``).

Attempts
--------

Each ran synthesis and floorplan of the release_7 flow with one change,
then the placement stage where the starting utilization was in the window
or near it. Placement repairs setup with a margin of 30 ps; release_7 went
from -579.6 ps to +29.4 ps there, and needed all of that margin later
(-12.4 ps after the tree, -1.7 ps at global route, -22.3 ps after routing,
+4.9 ps after the ECO swaps, +7.1 ps at sign-off).

======== ================================================ ============= =============== ======== ===============================================
run      change                                           synthesis     scan-ready and  starting placement: setup before repair, after each round
                                                          (um2)         taps (um2)      util.
======== ================================================ ============= =============== ======== ===============================================
release  none (release_7)                                 16,224.9      17,129.4        54.2%    -579.6, -27.5, +27.1; +29.4 at the end
synth_1  every fractional drive (hold buffers still       14,622.0      15,341.7        49.5%    -739.5; stopped in the first round
         barred)
synth_2  fractional drives of xp5 and more                14,312.5      15,589.2        50.2%    -643.2; stopped in the first round
place_18 the 30 functions of fractional drive only        15,358.8      16,292.4        52.0%    -1,017.9, -281.9, -280.4; stopped
         (commit e0d4a8f, chain release_8)
synth_3  the same at xp5 and more                         15,673.8      16,586.4        52.8%    -875.8, -145.4, -130.3, -130.0; stopped
synth_4  the same at xp67 and xp75 only                   16,208.1      17,127.0        54.2%    not run: no gain
synth_5  the platform's area script (``abc_area.script``) 16,050.2      16,818.0        53.4%    -817.4, -8.5, +13.4, +13.8, then no change;
         (and release_9, stopped in global route)                                                +13.5 at the end, after 21 rounds
synth_6  the delay script on the snoop filter, responder  16,680.9      17,328.4        54.7%    not run: no gain
         and link transmitter, the area script on the
         rest
======== ================================================ ============= =============== ======== ===============================================

Synth_1 and synth_2 left the window from below, so their placement was
stopped. The chain release_8 (``make signoff`` on a clean checkout of
e0d4a8f) was the first attempt in full and was stopped in placement: its
worst path before repair ran from the snoop responder's ``head_code[1]``
through a NOR5xp2 that drove 19 wire buffers and an AOI311xp33 that drove
5 more, to ``u_snoop_filter.u_responder.order_wr[3]``; the responder's
order count stayed the worst endpoint in both rounds. The
fractional-drive cells have no stronger size, so repair can only buffer
the wires that they drive; most of the functions that synthesis took
(6,422 O2A1O1Ixp33, 1,853 OAI32xp33, 1,720 A2O1A1Ixp33) are the weakest
drive of all. Synth_3 held them to xp5 and more; its worst path, from
``u_csr.emu_reset_link`` into the snoop filter's ``f1_op[96]``, the worst
endpoint in all three rounds, passed five fractional cells before repair
(two OAI211xp5 and three O2A1O1Ixp5, the last at 226 ps of slew) and 28
wire buffers. Synth_4 kept only
the strongest fractional cells, which synthesis hardly used. Commit
e0d4a8f was reverted.

Synth_5 changed only the mapping script (``map -B 0.9`` with area
recovery, in place of five rounds of ``&nf``) and met the window, but
before repair its worst slack was 237.8 ps worse than release_7's, on the
same paths: the snoop filter's ``f1_op`` (-817.4 against -579.6 ps) and
the link transmitter's write-back address, credit and header pipeline
(``u_link_tx.wb_done_addr`` -739.0 against -510.1 ps, ``u_link_tx.crd``
-706.9 against -446.7 ps). Repair reached +13.8 ps and then moved nothing
in later rounds (19 endpoints under the margin, the worst
``u_snoop_filter.f1_op[85]``); it ended at +13.5 ps, 15.9 ps short of
what release_7 had at this stage and needed afterwards.

Synth_5 was taken on through the clock tree and global route, in its own
folder (8 threads to placement, 14 after), and the chain release_9 (``make
signoff THREADS=14`` on a clean checkout of the area script's commit, run
as 6c0ffd1 and landed as fc11ae7) was started beside it. Release_9's
placement and clock stage repeated synth_5's figures exactly. The clock
stage ended better than release_7's, the global route stage much worse::

  synth_5    worst slack max -10.94   tns max -37.75   worst slack min 4.12
  release_7  worst slack max -12.41   tns max -80.07   worst slack min 4.99

  synth_5    global_route: setup wns -58.4 to -29.1 ps, tns -360 ps, hold wns -12.4 to 18.0 ps
  release_7  global_route: setup wns -30.3 to -1.7 ps, tns -2 ps, hold wns -10.4 to 18.0 ps

Synth_5's global route left 44 endpoints under zero, the worst
``u_snoop_filter.f1_op[93]``, and 5 overflowed gcells against release_7's
one. Release_7 lost another 20.6 ps to detailed routing and got 27.2 ps
back from the ECO stage's swaps, so -29.1 ps at global route leaves no
way to sign-off; release_9 was stopped in its global route stage, before
detailed routing, and the area script was reverted. The worst path at
placement shows why repair stalls: from ``u_snoop_filter.snoop_empty``
through two buffer trees of six levels each, already all SLVT and
BUFx12f, into a chain of five AO21 and OA21 gates, the area script's form
of the ``f1_op`` select.

Synth_6 kept the delay script on the three units of synth_5's worst
losses (29,132 gates, selected by their source files) and gave the rest
(68,031 gates) to the area script, in two mapper runs. It came out larger
than release_7 (17,328.4 against 17,129.4 um2 of scan-ready cells and
taps), so it was not placed; these runs do not show how much of that the
split itself cost.

Result
------

Three changes to the mapping (place_18, synth_3, synth_5) met the starting
utilization, at 52.0%, 52.8% and 53.4%, and each left placement further
from timing than release_7, by 309.8 ps, 159.4 ps and 15.9 ps of setup;
the last, the nearest, was 27.4 ps worse than release_7 at global route.
None was taken. The starting utilization stays at 54.2% (53.7% without
the taps), a miss of the project's check by 0.2 points, with the die held
by the die-area goal and the RTL frozen.

What was not tried: detailed routing and sign-off of synth_5, and a
restructure of the snoop filter's ``f1_op`` select in the RTL, which is
frozen.
