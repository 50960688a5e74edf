Clock tree trial 2: taps for a thinly spread domain
===================================================

With the controllers beside their pins (trial 1), emu_clk kept most of the
insertion and skew: 333 ps and 47 ps in capture against 302 ps and 22 ps for
link_clk. Both domains reach over the whole die, but emu_clk has 7,028
registers against 17,007, so each of its 16 taps held 440 sinks spread over a
larger area. The latest tap covered 112 x 93 um of mostly link_clk logic, and
one level of the leaf tree there drove twelve buffers up to 58 um away::

  emu_clk_tree_2_1     tap ( 61.0,151.2) n  439  x   5.3-116.7 y 104.9-198.0  arrival 292.9 / 306.4 / 314.2
  emu_clk_tree_2_2     tap (142.7,107.7) n  439  x 116.8-168.6 y  84.9-131.1  arrival 267.3 / 272.7 / 278.3
  clkbuf_leaf_9_emu_clk_tree_2_1/A  BUFx8_ASAP7_75t_SL  late 310.7 early 269.7 slew 85.5  (111.5, 117.5)

Splitting both domains once more, to 64 taps, shortened the emu_clk leaf
wires but gave link_clk taps of 266 sinks. The tree builder hung part of the
registers of 17 of those 64 taps one leaf level higher than the rest (with
16 taps every register was two levels below its tap), and link_clk skew
doubled. The clock script now gives a
domain 64 taps only where 16 taps would hold fewer than 600 sinks each, so
link_clk keeps 16 and emu_clk gets 64::

  cts: link_clk on 16 taps
  cts: emu_clk on 64 taps
  PASS capture link_clk insertion 301.7 ps (limit 350 ps)
  PASS capture emu_clk insertion 320.6 ps (limit 350 ps)
  PASS func cfg_clk mean against link_clk mean 13.4 ps (limit 50 ps)

=========================  ===============  ===============  ===============
SS, ps                     16 taps each     64 taps each     16 link, 64 emu
=========================  ===============  ===============  ===============
link_clk func insertion    258 / 269 / 280  244 / 277 / 290  258 / 269 / 280
link_clk capture insertion 280 / 290 / 302  266 / 299 / 312  280 / 290 / 302
link_clk skew              22               46               22
emu_clk func insertion     267 / 288 / 314  264 / 281 / 302  264 / 281 / 302
emu_clk capture insertion  286 / 307 / 333  283 / 300 / 321  283 / 300 / 321
emu_clk skew               47               38               38
cfg_clk mean - link mean   13               5                13
=========================  ===============  ===============  ===============

Insertion is given as minimum, mean and maximum over every register and macro
clock pin behind the controller. The worst figure, emu_clk in capture, leaves
29 ps to the limit, which the routed tree has to keep.

The same report was run on two bad inputs to see it fail. With the limit set
to 300 ps (CLOCK_INSERTION_PS=300) it failed on three insertion items and
exited with status 1. On a copy of the database in which one link_clk register
(u_link_tx.rsp_store[0][37]) was moved from its leaf buffer onto the
controller's own output net, it found the register at 107.5 ps, failed the
skew in both modes (216 ps) and the capture insertion (385 ps, since the extra
wire slows the whole trunk), and exited with status 1.

Not checked
-----------

As in trial 1: estimated parasitics only, the slow corner only, no timing
repair, and the controllers moved by a scratch script rather than by the
floorplan.
