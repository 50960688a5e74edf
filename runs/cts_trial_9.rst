Runs cts_tr_9 to cts_tr_16: quadrant arms, padding aim, gate enables, test_clk arms
===================================================================================

Release_11 missed three clock figures at sign-off: capture insertion
353.4 ps (link_clk) and 372.3 ps (emu_clk) against 350 ps, 14 clock pins
over 60 ps of slew at TT, and shift hold of -10.4 ps at FF from
``etx_ready`` into emu_clk registers. It also left three clock gate enables
over the slew limit at SS (331.6 ps at worst against 320 ps).

Cause
-----

Trial cts_tr_9 reran release_11's clock script on release_11's placed
database and listed every branch point with its place and late arrival.
The emu_clk multiplexer sits at the east pin (155.2, 123.9). The root of
the H stands at the centre of the domain's sinks (67.6, 99.9), and the
north-east quadrant, whose sinks lie back beside the pin, was reached
through the root, 111 um out and 189 um back::

  emu_clk_trunk_buffer   at 155.2 123.9   out  76.3 ps
  emu_clk_tree_buffer    at  67.6  99.9   out 135.3 ps
  emu_clk_tree_0 to _2   level 1          out 174.9 to 195.6 ps
  emu_clk_tree_3         at 138.8 218.2   out 227.3 ps
  emu_clk_tree_3_0       level 2          out 263.0 ps (others 215.6 to 228.5)

The ingress macros' read clocks hang on that quadrant, so the four latest
emu_clk taps were the macro taps (343.4 to 351.0 ps) and the quadrant's
register taps came next. The second round of delay buffers then padded to
its own latest tap, which the first round's pads had overshot by up to
6 ps, and lifted every emu_clk tap to 336.0 to 357.1 ps. The link_clk
quadrant at the north-west was reached the same way, 200.6 um through the
root against 90.5 um direct.

The 14 slow clock pins at TT were the registers of ``u_csr.w_data``, 16 of
them on one cfg_clk gate (68.5 ps on the trial's estimate). The slow gate
enable net is driven by an AND2x2 and reaches 16 copies of one gate over
66 um; the estimate at the clock stage read 145 ps on it.

In shift mode test_clk reached the emu_clk controller 59 ps after the
link_clk controller, on one net of 270 um from the south-west pin.

Trials
------

Each trial ran the clock stage of ``flow/cts.tcl`` on release_11's placed
database (the RTL of 848492d), 4 threads, up to the end of the delay
buffers and the cfg_clk balance, with parasitics estimated from placement
at SS. Tap means are the mean late arrival of each tap's clock pins.

- cts_tr_9: release_11's script.
- cts_tr_10: a quadrant whose path through the root is more than 80 um
  longer than the direct path gets an arm buffer beside the trunk buffer;
  the second round pads to the first round's latest tap and takes a pad out
  where a tap ends more than half a step over it; gate enable nets whose
  copies span more than 60 um get buffer trees by location.
- cts_tr_11: as 10, with test_clk fed through the repair buffers it had
  gained, an arm buffer halfway to each multiplexer more than 150 um from the
  pin, the branch points upsized after the macro taps are attached, and
  enable trees only above 70 um of span, 12 enables a buffer.
- cts_tr_12: as 11 with four rounds of padding and pads taken out at 2 ps
  over the aim.
- cts_tr_13: as 12 with 18 ps counted for each pad and three rounds. A
  BUFx2 pad ahead of a tap buffer took 17 to 18 ps, not the 14 ps counted,
  which was the overshoot.
- cts_tr_14: as 13 with link_clk on 64 taps (three levels) instead of 256.
- cts_tr_15: as 13 with at most 10 leaves on a tap instead of 16.
- cts_tr_16: as 13 with each cfg_clk gate of more than 10 registers split
  by location into copies, saved and taken through the project's clock
  report (``scripts/clock_report.tcl``, estimated parasitics).

=================================  ===========  ===========  ===========  ===========
estimated, SS, ps                  tr_9         tr_11        tr_13        tr_14
=================================  ===========  ===========  ===========  ===========
link_clk taps before padding       286.3-325.4  256.7-324.3  256.7-324.3  257.7-346.1
emu_clk taps before padding        276.0-351.0  239.0-296.5  239.0-296.5  239.0-296.5
link_clk taps balanced             303.2-330.8  303.8-329.7  306.5-326.7  327.9-343.7
emu_clk taps balanced              336.0-357.1  275.2-304.3  276.3-299.4  276.3-299.7
delay buffers ahead of taps        1,078        1,002        873          1,492
=================================  ===========  ===========  ===========  ===========

For trial 9 the balanced row is the reading of its second round, after
which that round added 174 more pads towards 357.1 ps. Trial 10 gave the same taps as trial 11 before padding and 305.7 to
331.4 ps and 274.1 to 302.8 ps balanced. Trial 12's extra rounds took out
72 pads and ended at 305.1 to 329.7 ps on link_clk: each pad taken out
loads its branch point with the tap buffer again and delays its other
taps, so the latest tap moved about instead of coming down. Trial 15 ended
at 312.9 to 330.9 and 288.2 to 306.5 ps, since the branch points then drive
more taps. Trials 14 and 15 are not taken.

The clock report on trial 16's tree, against the same report on
release_11's clock-stage database:

=====================================  ===========  ===========
estimated, SS, ps                      release_11   tr_16
=====================================  ===========  ===========
func insertion link_clk / emu_clk      316.8/340.3  306.5/280.6
capture insertion link_clk / emu_clk   345.1/368.4  334.7/308.8
skew link_clk / emu_clk                34.8/35.6    32.2/31.4
clock pins over 60 ps at TT            15 (68.5)    0 (41.4)
cfg_clk mean against link_clk mean     14.3         21.0
=====================================  ===========  ===========

Release_11's sign-off read the capture insertion 8.3 ps (link_clk) and
3.9 ps (emu_clk) later than this estimate, which puts trial 16 at about
343 and 313 ps. Trial 16's script is the clock stage from this commit on.

Chain cts_20 and grt_17
-----------------------

Trial 11's script, as it stood before commit bb57420, took release_11's
placed database through the whole clock stage (1,377 s, 6 threads) and
global route. At the end of global route, against grt_16 of release_11:

=====================================  =============  =============
global route estimate                  grt_16         grt_17
=====================================  =============  =============
func setup / hold (ps)                 +15.3/+18.0    +15.5/+18.0
shift hold before and after repair     -122.1/+17.9   -51.4/+18.0
capture setup before the last repair   -117.4         +11.6
slew violations at the end             5              0
design area (um2), utilization         28,560         28,496, 72.7%
=====================================  =============  =============

The enable trees left no slew violation on the stage's estimate, where
release_11's last repair had left five, and shift hold needed less than
half the repair (-51.4 ps before it against -122.1 ps), since test_clk now
reaches both controllers through arm buffers.

Not run
-------

The trials took no timing repair and were not routed; chain grt_17 was
not routed either. Shift hold and the gate enables' slew are judged on the
extraction of a routed chain only.
