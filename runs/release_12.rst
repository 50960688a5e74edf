Chain release_12: make signoff of commit 1aed8ec
================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 1aed8ec, started at 11:26 on 2026-12-25. Its RTL has every repair of
main, with 14 places in each egress queue (runs/egress_places.rst); its
flow has the clock stage of commit bb57420 (runs/cts_trial_9.rst); the
outline is the frozen one of 163.512 x 245.160 um. Later commits of main
change the testbench, documents and records, none of the stages' inputs.

Stages
------

==================  ==========  ===========================================================
stage               time        result
==================  ==========  ===========================================================
synthesis           444 s       137,794 cells, SLVT 5.4%
floorplan           229 s       59.8% with scan-ready cells and taps
global placement    173 s       32 chains, longest 935 (limit 941), overflow 0.1000
resize              1,161 s     63 nets on trees of 5,834 buffers
placement           1,757 s     setup -633.4 to +12.5 ps in 1 round, hold +10.0 ps, 65.2%
clock tree          1,379 s     setup -304.7 ps after the tree, +26.7 ps after repair;
                                hold +4.2 ps after 2,799 buffers
==================  ==========  ===========================================================

Against release_11, synthesis has 5,651 more cells and the floorplan 2.5
points more of the core, most of them the four more places of each egress
queue. Placement ends 16.9 ps closer to the setup limit (+12.5 against
+29.4 ps) at 65.2% against 62.4%.

The clock stage fed the north-west link_clk quadrant and the north-east
emu_clk quadrant from the trunk's start (95.3 um against 207.6 um, and
104.9 um against 298.5 um through the root), put 129 gate enable nets on
trees of 1,071 buffers and split the three cfg_clk gates, and balanced the
taps at 311.1 to 329.1 ps (link_clk) and 289.2 to 306.6 ps (emu_clk),
against 303.2 to 330.8 and 336.0 to 357.1 ps in release_11. The project's
clock report on the stage's database, with parasitics estimated from
placement::

  PASS func link_clk insertion 311.5 ps (limit 350 ps)
  PASS func emu_clk insertion 289.1 ps (limit 350 ps)
  PASS capture link_clk insertion 340.2 ps (limit 350 ps)
  PASS capture emu_clk insertion 317.4 ps (limit 350 ps)
  PASS capture link_clk skew 32.8 ps (limit 80 ps)
  PASS capture emu_clk skew 26.8 ps (limit 80 ps)
  PASS func clock pin slew at TT, 0 pins over, 31.9 ps (limit 60 ps)
  PASS func cfg_clk mean against link_clk mean 15.7 ps (limit 50 ps)

Release_11's sign-off read its capture insertion 8.3 ps later on link_clk
than the same estimate, which would put this tree at about 348.5 ps, under
the limit by little; only the extraction of the routed database decides.

Global route
------------

Global route took 730 s, its first slew repair ended at 1,733 s and its
setup repair at 1,950 s. The first hold repair, on placement estimates
inside an incremental route, found 21,411 endpoints and inserted 21,607
hold buffers (19,833 in release_11). The second, on the global routes'
estimate, found 1,245 endpoints (234 in release_11), the worst the egress
line-buffer macros' write data::

  [INFO RSZ-0046] Found 1245 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -123.931 | -30488.049 | u_egress_lines.g_macro[0].u_rf.u_macro/wdata_in[30]

On the clock stage's database at FF, with parasitics estimated from
placement, the same pin has 13.0 ps of hold slack: its register's clock
arrives at 169.6 ps, the macro's write clock at 203.9 ps, two pads behind
its macro tap, and the macro's hold time is 50.0 ps. The chain was stopped
in that repair, 1 h 40 min into the stage, so there is no global-routed
database yet; ``make signoff`` starts again from the clock stage's stamp.


The stage was run again from the clock stage's database of the same chain,
with the same result up to the second hold repair (21,607 buffers, then
1,245 endpoints at -123.931 ps). A copy of the stage's script that saved
the database at that point and reported the path shows the cause on the
clock side. The net ``emu_clk_tree_1_1``, a BUFx24 driving 20 delay
buffers within about 40 x 12 um, carried 29.1 fF on the global routes'
estimate before the hold repair and 62.0 fF after it, with 133.2 ps of wire
delay and 400.5 ps of slew at ``emu_clk_macro_17_tap_pad_1_buffer/A``, so
the egress macro's write clock arrived at 351.8 ps at FF instead of
212.9 ps::

  155.2 ^ emu_clk_tree_1_1_buffer/Y (BUFx24_ASAP7_75t_SL)    62.0 fF
  288.4 ^ emu_clk_macro_17_tap_pad_1_buffer/A                 slew 400.5 ps
  351.8 ^ u_egress_lines.g_macro[0].u_rf.u_macro/wclk

The legalization after the hold repair had moved 17 clock delay buffers,
that one among them, and 169 registers by a few micrometres; the
incremental global route then routed the net again, and the new route's
guides cover about 430 um. The hold repair that followed could not mend a
late clock with data buffers: it stopped at -64.4 ps after 100 buffers,
and the chain was stopped for good at 17:43. A run of the same repair on
the global routes of the clock stage's database, without the slew and
setup repairs ahead of it, ended at +8.4 ps with no such net, and chain
release_13 passed the same step with 325 endpoints in its second repair
(runs/release_13.rst), so the reroute is not repeatable from the flow's
settings alone; it is not mended in the flow.
