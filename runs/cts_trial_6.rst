Runs cts_trial_6 to cts_trial_8: macro branches, split taps, branch upsizing
============================================================================

Release_6 signed off, but the project's clock report missed the insertion
target in capture mode on its final database with its extraction at SS:
355.7 ps on link_clk and 354.1 ps on emu_clk against 350 ps, with means of
328.8 and 325.7 ps. The capture path runs through the controller's capture
gate and test multiplexer, 28.5 ps more than in func, so func insertion must
stay near 320 ps.

Cause
-----

A timing session on release_6's final database (its SPEF at SS, capture
constraints) listed every clock pin. The latest were the line-buffer macros'
clocks (355.7 to 349.1 ps); the latest register came next at 347.3 ps
(``u_snoop_filter.entry_addr[54]``). The trace of the latest macro::

  link_clk_tree_0_0_0_1_buffer  BUFx24   out 290.4   fanout 30
  link_clk_macro_9_buffer       BUFx12f  in 321.0, out 352.5
  u_egress_lines.g_macro[0]...rclk       355.7

The macro buffer hung at the far end of a 30-load register tap: 30.6 ps of
wire and a slow edge put the macro about 40 ps behind that tap's registers
(tap out to leaf in took 4 ps for a register leaf, 18 ps through the leaf).

A second session on release_6's clock-stage database (estimated parasitics,
func at SS, late arrivals) listed every tap: from tap input to the mean of
its registers took 42 ps on taps of four or five leaves and up to 77 ps on
taps of 25 to 34 leaves, almost all clones of different clock gates
(``link_clk_tree_0_0_0_1``: 29 leaves, tap stage 38.5 ps, wire 18.2 ps,
leaf stage 38.3 ps). Before the delay buffers, the tap means spread from
281.6 to 326.3 ps (link_clk) and 264.9 to 329.4 ps (emu_clk), and every
tap was padded up to the latest.

Trials
------

Each trial ran the clock stage of ``flow/cts.tcl`` on release_6's placed
database (the same inputs as release_6 through placement), 8 threads, and
``scripts/clock_report.tcl`` on the result with parasitics estimated from
placement. Release_6's own clock-stage database is the reference.

- cts_trial_6 (742 s): each macro clock pin gets a macro tap, fed from the
  nearest branch point above the taps, and its own buffer at the macro's
  edge, two stages like a register tap and leaf; the macro taps join the
  taps that the delay buffers balance.
- cts_trial_7 (693 s): as trial 6 with the macro tap (BUFx12f) halfway
  between the branch point and the macro, and every tap of more than 16
  leaves split by location into parts, each with a buffer of its own at the
  centre of its leaves; a branch point that then drives more than six taps
  takes BUFx16f, more than ten BUFx24 (31 upsized; 482 taps in all).
- cts_trial_8 (stopped after the delay buffers): as trial 7, and from the
  first level below the root down, every branch point whose registers see
  the clock more than 8 ps after its level's median takes the next larger
  buffer.

==============================  ===========  ===========  ===========  ===========
estimated, SS                   release_6    trial 6      trial 7      trial 8
==============================  ===========  ===========  ===========  ===========
tap means before padding, link  281.6-326.3  281.6-329.8  282.3-327.4  282.3-329.8
tap means before padding, emu   264.9-329.4  261.3-329.4  264.5-322.2  264.5-325.1
delay buffers ahead of taps     569          646          887          957
late mean link_clk (flow SDC)   327.0        329.6        325.1        328.5
func link_clk mean / max        302.7/315.4  305.2/318.0  301.3/313.2  not run
func emu_clk mean / max         303.7/327.7  303.3/319.1  296.3/308.1  not run
skew link / emu                 30.9/41.7    33.5/33.0    27.3/27.6    not run
capture link_clk max            344.0        346.6        341.8        not run
capture emu_clk max             355.9        347.3        336.3        not run
clock pin slew at TT, worst     36.3         not run      36.3         not run
setup after the stage's repair  -9.3         -25.2        -12.4        not run
TNS after the stage's repair    -55.0        -363.5       -80.1        not run
hold after the stage's repair   +4.8         +4.9         +5.0         not run
==============================  ===========  ===========  ===========  ===========

Trial 6 took the macros off the latest taps, but with the macro tap beside
the macro the emulator domain's ingress macros, 49 to 89 um from the nearest
emu_clk branch point, were among the latest taps, and the link domain rose
2.5 ps. Trial 7 brought both domains' latest estimated sink 2 and 20 ps
earlier and their skew to 27 ps. Trial 8 made the latest taps later, not
earlier (link 327.4 to 329.8 ps): the larger buffers load the long wires
ahead of them, and a late quadrant's delay is in the wire from the root,
which a larger buffer below does not shorten. Trial 8 is not taken.

Trial 7's change is commit 5fa7543, the flow of release_7. On release_6
the final extraction read the latest register 3.3 ps later than this
estimate (link_clk func max 315.4 estimated against 318.8 on the final
register pins), so trial 7 points to about 345 ps of capture insertion at
SS on link_clk: within the target, with little margin. Only the routed
chain can show it.

Not run
-------

None of the trials was routed or took the global route stage's repairs;
trial 8's clock report and timing were not run.
