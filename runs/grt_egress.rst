Clock tree and global route of the egress release
=================================================

The placed database of run place_23 (commit 87c26cf, the egress queues'
release from registered done flags) was taken through ``make grt
THREADS=6`` on commit 90e9186, whose flow, constraints and RTL are those of
87c26cf. It shows whether the global route stage of release_10, which ended
at -270.8 ps of setup and -262.6 ps of hold, failed because of the release
path from ``ltx_ready`` or because of the stage itself.

=================================  ==============  ==============
figure (func unless named)         release_10      cts_18, grt_15
=================================  ==============  ==============
clock tree, setup WNS              -59.0 ps        +2.4 ps
clock tree, hold WNS (FF)          +3.6 ps         +1.3 ps
clock tree, time                   2,112 s         1,574 s
global route, setup WNS            -270.8 ps       -13.7 ps
global route, setup TNS            -998 ps         -14 ps
global route, hold WNS             -262.6 ps       +18.0 ps
shift hold after its repair        +13.6 ps        -8.4 ps
capture hold after its repair      +18.0 ps        +18.0 ps
hold buffers, first func repair    17,859          19,627
slew violations at the end         129             10
design area                        28,951 um2      28,660 um2
utilization                        73.8%           73.1%
global route, time                 5,240 s         6,260 s
=================================  ==============  ==============

The stage itself is sound on this RTL: the setup repair after the hold
repairs reached +15.3 ps, and the last slew repair, with its 140 buffers
and the hold repair that follows it, took setup back to -13.7 ps (TNS
-14 ps). Shift hold was repaired to the margin of 18 ps on the placement
estimate and read -8.4 ps once the changed nets were routed again. The
worst shift hold path runs from ``scan_in[21]`` to the first register of
the register block's chain, whose clock comes through the cfg_clk
multiplexer with the delay buffers that balance cfg_clk to the other
trees. The detailed router and the ECO stage, whose threshold-voltage swaps
judge the extracted parasitics, were not run on this database.

The first functional hold repair inserts about 19,600 buffers against the
stage's margin of 18 ps, against a worst hold of -13.2 ps before it, and
adds 5.3% to the area. That and the starting utilization of 57.3% bring the stage
to 73%.

Not checked: detailed route, the ECO stage and the sign-off, on this
database. The chain release_11 of commit 848492d runs the same flow.
