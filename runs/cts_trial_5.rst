Run cts_trial_5: macro clock buffers beside their taps
======================================================

Release_2 missed the insertion target in capture mode (368.8 ps on
link_clk and 355.5 ps on emu_clk against 350 ps, ``scripts/clock_report.tcl``
on the final database with its extraction at SS), and in both domains the
latest pin was a line-buffer macro's read clock. A timing session on the
final database with its SPEF, func constraints and the slow corner alone,
traced the clock to ``u_egress_lines.g_macro[0]``::

     31   89.3   58.1   30.8  276.5 ^ link_clk_tree_0_0_0_1_buffer/Y (BUFx24_ASAP7_75t_SL)
                163.3   52.1  328.6 ^ link_clk_macro_9_buffer/A (BUFx12f_ASAP7_75t_SL)
      1   25.4   35.6   35.9  364.5 ^ link_clk_macro_9_buffer/Y (BUFx12f_ASAP7_75t_SL)
                 27.4    3.2  367.7 ^ u_egress_lines.g_macro[0].u_rf.u_macro/rclk (fakeregfile_128x64)

The macro's own buffer stands beside the macro, about 23 um from the tap
that feeds it, at the far end of the tap's net (31 loads, 89 fF). The wire
to it takes 52 ps and arrives with 163 ps of slew, so the macro is clocked
38 ps after the domain's mean arrival in func.

Trial
-----

The clock stage was run on release_2's placed database with each macro's
buffer placed beside its tap instead, so that the buffer drives the long
wire to the pin alone (2 threads, 1,495 s; the change is not kept). The clock
report read both trees with parasitics estimated from placement:

=========================  ====================  ====================
func, SS, estimated        release_2 (cts_8)     trial
=========================  ====================  ====================
link_clk mean / max        302.6 / 316.6 ps      302.1 / 316.7 ps
emu_clk mean / max         304.3 / 327.7 ps      304.5 / 353.7 ps
emu_clk skew               41.7 ps               67.7 ps
capture, link_clk max      345.3 ps              345.4 ps
capture, emu_clk max       355.9 ps              381.9 ps
=========================  ====================  ====================

On the estimate the change made the emulator domain's macro 26 ps later,
since the long wire now hangs on a single BUFx12f, and it left the link
domain unchanged, where the estimate had never shown the routed delay (the
link macro reads 316.6 ps here and 340.3 ps on the extraction). The change
is not taken. The miss is one of wire delay after routing on the macro
branches, which the estimate does not see; a tap nearer each macro, or a
branch taken one level higher in the tree, is the next thing to try, and
needs a routed trial to judge.

Not run
-------

Neither tree was routed, and neither took the timing repair of the
global route stage.
