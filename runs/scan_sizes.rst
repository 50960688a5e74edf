Runs place_20, cts_15 and grt_12: scan flops that repair may size
=================================================================

Release_7 closed with thin setup margins before routing: -12.4 ps after
the clock stage's repair and -1.7 ps at global route, on one clock gate
enable (runs/release_7.rst). That path starts at
``u_snoop_filter.u_responder.head_code[0]``, whose scan flop, an
``SDFHx1``, drives the root of a 200-load buffer tree with 146 ps of
clock-to-output and 221 ps of slew. The worst path of run place_18 started
the same way, at ``head_code[1]`` (runs/start_util.rst).

Cause
-----

The flow's cell list bars ``SDF*``, as the platform does, so that
synthesis maps no plain register to a scan flop. The list also reaches
every repair after the floorplan has swapped the flops for ``SDFHx1``:
none of the 25,090 scan flops could be sized up or given another
flavour, although the kit has ``SDFHx2`` to ``SDFHx4`` in all three.
Repair could only buffer behind the flop.

Change
------

``set_design_settings`` in ``flow/setup.tcl``, which every stage from the
floorplan on calls, now takes ``SDFHx1`` to ``SDFHx4`` off the list after
setting it. Synthesis reads its own list and still maps no scan flop.

Trial
-----

The stages of commit 51b908e with this change (the line without its
comment, which changes nothing else), 14 threads, the machine to itself,
from release_7's synthesis (the same netlist, reused by its input
stamps) through global route:

==================  ==========================  ==========================
stage               release_7                   trial
==================  ==========================  ==========================
global placement    83 s                        64 s
resize              185 s                       427 s
placement           450 s; setup -579.6 to      707 s; setup -668.8 to
                    +29.4 ps in 3 rounds,       +29.9 ps in 2 rounds,
                    22,777 um2, 125,215 cells   22,669 um2, 122,891 cells
                    with taps, slvt 6.2%        with taps, slvt 5.8%
clock tree          725 s; setup -12.4 ps       574 s; setup +27.7 ps
                    (TNS -80 ps), hold +5.0 ps  (TNS 0), hold +5.0 ps
global route        1,927 s; setup -30.3 to     2,630 s; setup -29.6 to
                    -1.7 ps (TNS -2 ps), hold   +15.5 ps (TNS 0), hold
                    +18.0 ps, 1 overflowed      +18.0 ps, 2 overflowed
                    gcell, 26,298 um2           gcells, 26,178 um2
==================  ==========================  ==========================

After global route, 620 of the 25,090 scan flops are ``SDFHx2`` to
``SDFHx4``, and 79 scan flops are SLVT. The clock stage's tree came out
as release_7's (481 taps against 482; link_clk tap means 305.2 to
330.4 ps after padding, against 307.5 to 332.0 ps), and its lines before
repair match within 0.5 ps::

  trial      cts: after the tree and repair_design, setup wns -232.7 ps, tns -29297 ps, hold wns -15.3 ps
  release_7  cts: after the tree and repair_design, setup wns -232.2 ps, tns -29588 ps, hold wns -14.4 ps

  trial      global_route: setup wns -29.6 to 15.5 ps, tns 0 ps, hold wns -9.8 to 18.0 ps
  release_7  global_route: setup wns -30.3 to -1.7 ps, tns -2 ps, hold wns -10.4 to 18.0 ps

So the gain is in repair: at global route the trial holds 17.2 ps more
setup than release_7, which is most of what release_7 lost to detailed
routing (20.6 ps). The resize and placement stages took 8 minutes longer,
and global route 12 minutes longer.

The change is in the flow from this record's commit on. It is not yet in
a release: release 1.2 (5fa7543) stays the signed-off design until one
``make signoff`` of a commit with this change has run from a clean
checkout. The trial was then taken on to the final database, with no sign-off:

==================  ==========================  ==========================
stage               release_7                   trial
==================  ==========================  ==========================
detailed route      4,272 s, 0 markers          3,676 s, 0 markers
ECO stage           1,235 s; setup -22.3 to     839 s; setup -16.8 to
                    +4.9 ps (118 swaps), hold   +3.4 ps, hold -3.6 to
                    +2.2 ps, 0 slew             -0.8 ps (82 swaps), 0 slew
==================  ==========================  ==========================

::

  eco: setup wns -16.8 to 3.4 ps, hold wns -3.6 to -0.8 ps, slew violations 7 to 0
  eco: capture, 0 hold swaps, hold -2.4 ps, setup 3.4 ps

Routing took 32.3 ps of setup (release_7: 20.6 ps), so most of the gain at
global route was lost there; the ECO swaps left
setup at +3.4 ps but hold missed by 0.8 ps in func and 2.4 ps in capture,
where release_7 had +2.2 ps. The hold paths were not read in this
trial; the sized flops' faster clock-to-output against a hold margin set
for release_7 is a suspected cause, not a finding. Hold must be closed
before this change goes into a release.
