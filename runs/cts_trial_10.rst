Runs cts_tr_17 to cts_tr_23: the late south-west branch of link_clk
====================================================================

Release_13 read the capture insertion of link_clk at 351.1 ps on the clock
stage's estimate and 355.1 ps at sign-off, against 350 ps. Its tap
``link_clk_tree_0_0_0_1`` stood 5.6 ps behind the next in the first round
of delay buffers, and every other tap was padded up to it.

Every run here took the placed database of main's flow at commit b33e5d5
(``make place``, in a build folder of its own: setup +30.0 ps, hold
+9.6 ps, 65.0%, 137,379 synthesised cells) through the clock stage, on
at most 2 threads, with parasitics estimated from placement at SS. The
trials ran ``flow/cts.tcl`` up to the end of the delay buffers and the cfg_clk
balance; cts_tr_17, cts_tr_22 and cts_tr_23 ran the whole stage. Tap means
are the stage's own mean late arrivals in func mode, and insertion and
skew are those of the project's clock report (``scripts/clock_report.tcl``).

Cause
-----

Trial cts_tr_18 ran main's script, and a timing session on its database
listed every buffer of the tree with its place, its loads and its late
arrival in capture mode. The H-tree is
balanced by sink count, and the south-west corner holds few registers, most
of them behind many small clock gates, so its branch point covers a wide
area::

  link_clk_tree_buffer           BUFx16f  at  94.9 125.8   in 121.0  out 151.5
  link_clk_tree_0_buffer         BUFx12f  at  83.2  77.2   in 172.2  out 203.8
  link_clk_tree_0_0_buffer       BUFx12f  at  65.6  53.7   in 214.3  out 243.0
  link_clk_tree_0_0_0_buffer     BUFx16f  at  40.4  35.9   in 252.5  out 287.5   9 loads over 66.3 x 40.8 um
  link_clk_tree_0_0_1_buffer     BUFx16f  at  39.0  72.9   in 252.7  out 279.8   7 loads over 62.1 x 4.3 um

``link_clk_tree_0_0_0`` drives the eight parts of its four taps (each tap
has more than 16 leaves, since a leaf there holds one to thirteen
registers) and the tap of an egress macro. Its stage takes 35.0 ps where
its neighbour's takes 27.0 ps, and its wire 7 to 13 ps more to the taps,
whose stages take 35 to 37 ps on BUFx24. In the first round all eight
parts were the latest taps of the domain, 328.6 to 334.7 ps, and the next
branch point's latest tap was 319.1 ps::

  cts: link_clk round 1, latest taps: link_clk_tree_0_0_0_3_part_1 334.7, link_clk_tree_0_0_0_2_part_1 333.3, link_clk_tree_0_0_0_1_part_1 332.4, ...
  cts: link_clk round 1, tap means 261.5 to 334.7 ps, aim 334.7 ps

The whole south-west quadrant is late as well. It hangs on the root's net,
21 ps of wire from the root, because its direct path from the trunk's
start (123.4 um) is only 25.9 um shorter than the path through the root,
below the 80 um at which a quadrant gets an arm buffer.

Trials
------

- cts_tr_18: main's script (b33e5d5).
- cts_tr_19: a quadrant gets an arm buffer wherever the direct path is
  10 um shorter than through the root. Both west quadrants of link_clk and
  a second emu_clk quadrant get arms.
- cts_tr_20: as 19, with every branch point whose taps span more than
  80 um split by location into two buffers fed from its parent. This split
  ``link_clk_tree_0_0_0`` (107.3 um) and two emu_clk branch points (162.4
  and 133.4 um). The emu_clk halves load their parents' nets, and the taps
  of a neighbouring branch point came out 6 ps later.
- cts_tr_21: as 19, with only the branch point whose latest tap is more than
  5 ps behind the latest tap of every other branch point split. This split
  ``link_clk_tree_0_0_0`` (320.0 against 312.0 ps) and nothing on emu_clk.

==================================  ===========  ===========  ===========  ===========
estimated, SS, ps                   tr_18        tr_19        tr_20        tr_21
==================================  ===========  ===========  ===========  ===========
link_clk taps before padding        261.5-334.7  262.6-320.0  262.6-312.9  262.6-313.4
emu_clk taps before padding         235.7-305.8  237.4-302.5  242.2-308.2  237.4-302.5
link_clk taps balanced              316.7-334.7  302.1-320.8  292.0-315.5  293.1-316.3
emu_clk taps balanced               285.9-306.4  281.0-305.1  290.3-309.1  281.0-305.1
delay buffers ahead of taps         1,185        835          733          678
capture insertion link / emu_clk    343.3/315.4  331.6/313.4  324.9/317.2  324.0/313.4
==================================  ===========  ===========  ===========  ===========

The whole stage
---------------

cts_tr_17 ran main's whole clock stage, cts_tr_22 trial 21's (arms and the
split), and cts_tr_23 the split alone with the arm threshold of 80 um, the
script of commit 7be3c6f. The log of cts_tr_17 is that of a second run of
the same stage, whose closing setup and hold agree with the first run's
database:

=====================================  ===========  ===========  ===========
whole stage, estimated, SS, ps         tr_17        tr_22        tr_23
=====================================  ===========  ===========  ===========
func insertion link_clk / emu_clk      316.5/287.1  295.7/286.5  309.2/287.1
capture insertion link_clk / emu_clk   344.7/315.4  324.0/314.7  337.4/315.4
skew link_clk / emu_clk                30.4/32.2    30.8/34.4    30.4/32.2
clock pins over 60 ps at TT            0 (28.2)     0 (28.2)     0 (28.2)
cfg_clk mean against link_clk mean     15.6         18.8         22.8
setup after the tree, before repair    -375.9       -393.1       -387.5
setup / hold at the end, func          +16.6/+4.2   +0.1/+3.9    +15.0/+4.2
setup / hold at the end, capture       +29.8/+3.5   +0.1/+3.1    +29.9/+3.6
hold at the end, shift                 -53.8        -57.6        -54.4
hold buffers                           2,916        2,716        2,768
=====================================  ===========  ===========  ===========

With the arms, setup repair ended at 0.0 ps against its 30 ps margin,
with 98 endpoints under the margin, where main's ended at +16.6 ps with 22.
The worst path runs from the register block into the packer::

  u_csr.emu_reset_link/CLK   306.4   launch clock, north-east quadrant, on the root
  u_link_tx.line_addr[35]/D  1212.0  capture clock 254.4, reconvergence 13.2, slack +0.1

The same pair read 317.8 and 269.9 ps of clock and 18.6 ps of
reconvergence credit in cts_tr_17, with slack +36.5 ps. An arm leaves the
root's path at the trunk net, so a path between an arm's quadrant and the
root's quadrants shares 106 ps of clock instead of 151 ps and loses about
5 ps of credit. With 4 ps more skew and a data path 22 ps longer after
repair, the slack fell by 36 ps. The arm threshold therefore stays at
80 um, and the split of a lone late branch point is the change kept. It
takes 6.6 ps off the latest link_clk tap and 7.3 ps off the capture
insertion, and the stage's other figures stay within 2 ps of main's,
except the cfg_clk mean, which keeps its nine delay buffers and stands
7 ps further above the earlier link_clk mean.

The clock stage also named each copy of a split cfg_clk gate and its
output net alike. From commit 5c8f990 on the net is named
``<copy>_clock``; on cts_tr_23 no net shares its name with an instance,
where cts_tr_17 left three (``_239309__copy_0``, ``_239310__copy_1`` and
``_239311__copy_2``).

Not run
-------

No run was routed. Release_13's sign-off read capture insertion 4.0 ps
above the clock stage's estimate, which would put cts_tr_23 at about
341 ps. Shift hold is repaired at global route and was not judged here.
