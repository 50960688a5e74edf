Chain release_14: make signoff of commit ccfd0df
===============================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of
commit ccfd0df, started at 16:31 on 2026-12-26 in a build folder of its
own. Its RTL has the four write-back repairs (runs/writeback_faults.rst),
synthesis keeps the packer's response tags (runs/rtl_check.rst), the clock
stage splits a lone late branch point and names the cfg_clk gate copies'
nets apart from them (runs/cts_trial_10.rst), and the north controller
region is centred on the cfg_clk pin. The outline is the frozen one of
163.512 x 245.160 um. Later commits of main change the bench, documents and
records, none of the stages' inputs.

Stages
------

==================  ==========  ===========================================================
stage               time        result
==================  ==========  ===========================================================
synthesis           285 s       139,676 cells, SLVT 5.6%
floorplan           60 s        60.1% with scan-ready cells and taps
grid                20 s
global placement    87 s        32 chains, longest 935 (limit 945), overflow 0.098
resize              605 s       82 nets on trees of 6,637 buffers
placement           1,368 s     setup -650.5 to +15.7 ps in 19 rounds, hold +9.6 ps, 65.5%
clock tree          704 s       setup -295.0 ps after the tree, -15.1 ps (TNS -132 ps)
                                after repair; 2,909 hold buffers, hold -0.6 ps after
                                legalization
global route        2,747 s     setup -8.9 ps (TNS -9 ps), hold +18.0 ps in every mode,
                                14 slew pins, 76.3%; 4 gcells over by one track
detailed route      5,595 s     0 markers after 9 passes (46,148 after the first), 0 antenna
                                violations
extraction          128 s
ECO stage           1,290 s     342 swaps, setup -50.9 to +3.1 ps, hold -2.6 to +2.0 ps,
                                slew pins 30 to 5; capture hold +5.2 ps, shift hold -1.2 to
                                +4.3 ps
final               90 s        309,800 fill cells
extraction          144 s       parasitics of the final database
==================  ==========  ===========================================================

Placement met the repair's 30 ps margin on all but seven endpoints of the
snoop responder, ``u_snoop_filter.u_responder.head_code`` through 31 gates
(20 of them buffers) to ``order_wr[3]`` at +15.7 ps. From the fourth round
on, each round found the same seven endpoints and changed nothing, and the
rounds went on until their 20 minutes were spent, about 15 minutes of the
stage. The loop stops only on a round that reports no change, which
repair_timing did not report here; the stage is left as it is in this
chain, since a change to it would rebuild every stage after it.

Clock tree
----------

The split of the late branch point balanced link_clk's taps at 311.9 to
329.9 ps and emu_clk's at 308.9 to 324.3 ps, with 1,086 delay buffers in
the first round and 165 in the second. The project's clock report on the
stage's database, with parasitics estimated from placement::

  PASS func link_clk insertion 308.9 ps (limit 350 ps)
  PASS func emu_clk insertion 312.9 ps (limit 350 ps)
  capture link_clk insertion 337.2 ps, skew 30.3 ps
  capture emu_clk insertion 341.3 ps, skew 33.5 ps

Release_13's clock stage read 351.1 ps for capture link_clk on its
estimate, and its sign-off 4.0 ps more. emu_clk's latest pin,
``egress_wr_data[239]``, is now the closer of the two to the limit.

After the tree, setup was -295.0 ps, and repair left -15.1 ps at a clock
gate enable of the responder (``_243751_/ENA``) behind the same
``head_code`` registers. Global route's setup repairs, against a margin of
15 ps, read +11.5 ps before the hold repairs and +11.8 ps after them, and
the last slew repair, with the hold repair behind it, lowered setup to
-8.9 ps.

Global route
------------

The functional hold repair inserted 21,642 buffers, the shift repair 1,479
(from -74.5 ps) and the last repairs 31 more. Capture needed none. 57 slew
violations stood before the last slew repair and 14 after it, which the ECO
stage's threshold voltage swaps are to take. The congestion report names 4
gcells, each one track over, on the horizontal layers at y = 39.3 um.

Early checks
------------

On the stage's stitched global placement, ``signoff run --only
rtl,equiv,gatesim -D stage=4_1_global`` passed: rtl proves all 29,416
registers, 1,318 macro inputs and 587 outputs against the RTL, equiv all
28,873 registers against the synthesis netlist, and gatesim passes the 12
runs on both netlists from four starts each.

Detailed route and the ECO stage
--------------------------------

Detailed route ended clean in 1 h 33 min, its passes reading 46,148, 6,448,
4,595, 92, 22, 22, 7, 7, 6 and 0 violations, against 2 h 41 min in
release_13 on the same thread count. The machine had about 40 GB of its
47 GB in use while it ran.

The ECO stage read setup -50.9 ps at SS on the routed extraction, hold
-2.6 ps at FF and 30 pins over their slew limit. Its threshold voltage
swaps brought setup to +3.1 ps in func and capture, hold to +2.0 ps (func),
+5.2 ps (capture) and +4.3 ps (shift), 17 of them for slew, 293 for setup,
28 and 2 for hold, and two clock leaves of link_clk stepped from SLVT to
LVT. Five pins stay over their slew limit, which a swap of their drivers
does not mend; the stage routes no net again, so these need a sized driver
or a buffer on the routed database. The clock leaf step again printed a
worst slack of -1120.5 ps where the stage's full reads give +3.1 ps, as
release_13's did.

Final database
--------------

The chain's sign-off was stopped after its lock check, because it would not
have ended before the machine's session did. The own checks ran as the
chain started them, and ``signoff run --only
corners,parasitics,slack,clocks,electrical -j 9`` ran on the final database
beside them::

  PASS  parasitics   3 of 3 items passed, 1543 s
  FAIL  electrical   10 of 19 items passed, 1543 s
          fail slew/func/SS: 5 pins over; worst elb_wr_slot_data[194]$_DFF_P_/D 0.5075 ns (at most 0.32), _215530_/A 0.503 ns (at most 0.32)
  PASS  slack        72 of 72 items passed, 1549 s
  PASS  corners      14 of 14 items passed, 1549 s

Four of the five pins are on one net, ``u_emu_rx.beat_data[194]``, driven
by an INVx1 at (56.2, 3.5) um near the south edge to a register at
(68.0, 5.1) and two gates at (68.0, 45.6) um (the fifth, ``_232952_/A2``,
is 7.3 ps over). On the global route stage's database, with parasitics
estimated from placement, the net carries 9.6 fF of wire and its pins
146 ps of slew; on the routed extraction it carries 38.0 fF and 507.5 ps,
so the detailed route took a path about four times the estimate. The ECO
stage swapped the driver to SLVT, the fastest, and routes no net again,
and a routed repair with larger cells was found earlier to take the
detailed router over the whole die (see the ECO stage's script).

The project's clock report on the final database with its extraction::

  PASS func link_clk insertion 311.1 ps (limit 350 ps)
  PASS func emu_clk insertion 341.5 ps (limit 350 ps)
  PASS capture link_clk insertion 339.2 ps (limit 350 ps)
  FAIL capture emu_clk insertion 369.7 ps (limit 350 ps)
  PASS capture emu_clk skew 76.0 ps (limit 80 ps)
  PASS func clock pin slew at TT, 0 pins over, 44.7 ps (limit 60 ps)
  PASS func cfg_clk mean against link_clk mean 15.6 ps (limit 50 ps)

Capture insertion on link_clk is met (release_13: 355.1 ps). emu_clk's
latest pin, ``egress_wr_data[239]``, read 312.9 ps in func at the clock
stage and 341.5 ps now, where link_clk's latest moved by 2.2 ps. A timing
session on the final database shows its clock path through the tap
``emu_clk_tree_1_1_1_part_3``, which the padding gave three BUFx2 delay
buffers, each driving 4.3 to 5.5 fF, most of it wire, and taking 27.0 to
32.8 ps. On the ECO stage's database the pads stand at (68.3, 18.9),
(66.6, 37.0) and (68.5, 18.4) um, so the chain runs about 18 um south to
north and back before it reaches the tap's buffer at (68.8, 29.4) um. The
clock stage puts every delay buffer of a tap at the tap buffer's place,
and legalization, at 65% utilization and more, moved them apart. The padding aimed at the first round's
latest tap as estimated, and the detour of the routed chain comes on top.

Other own checks: scan shift passes through all 32 chains (28,811 flops);
the four-state reset check, the register block and the clock controllers'
RTL simulations pass; SLVT is 10.6% (18,282 of 171,917 cells); starting
utilization 60.1% (a listed miss); the controllers' gate-level pulse check
reads a low phase of 0.486 ns at SS for u_emu_occ, 14 ps short of half a
period, 1 ps more than the listed figure. The hand-off views were being
written when this record was made.

Not run
-------

The whole sign-off of this database, with the bench cases added after
ccfd0df, has not run. Its stages are kept in the chain's build folder, and
their inputs are unchanged on main, so a ``make signoff`` that finds them
starts at the sign-off.

Trial: clock buffers locked after the clock stage
-------------------------------------------------

The pads of the late tap stood 3 to 5 um from the tap buffer on the
clock stage's database and 8 to 11 um on global route's, where the hold
repair had legalized 21,642 new buffers around them. The clock stage now
ends by locking every buffer that drives a clock net (2,820 of them), which the rail via clearance may still
turn or nudge. Run from release_14's placed database with 8 threads, the
clock stage read the same timing, and global route kept the pads where the
clock stage put them::

  global_route: setup wns -97.1 to 13.0 ps, tns 0 ps, hold wns -12.2 to 18.0 ps
  global_route: 7 slew, 0 capacitance and 0 fanout violations, design area 29918 um2, utilization 76.3%

against -8.9 ps and 14 slew pins in release_14. Detailed route, the ECO
stage (whose clock leaf step swaps locked buffers) and the clock report on
a routed database have not run with the change.

