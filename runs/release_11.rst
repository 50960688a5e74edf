Chain release_11: make signoff of commit 848492d
================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 848492d (the RTL with the egress release from registered done flags
and the grant at the link reset, the frozen outline of 163.512 x
245.160 um, and the flow of release_10), started at 18:48 on 2026-12-24.
The checkout was moved to commit 1524912 while synthesis ran, and to
f8826cd in global route; those commits change the pending rows, the README,
run records and the testbench, none of the stages' inputs, so the sign-off
at the end of the chain runs the bench of f8826cd. This record gives the stages as far as they have run.

Stages
------

==================  ==========  ===========================================================
stage               time        result
==================  ==========  ===========================================================
synthesis           582 s       132,143 cells, SLVT 5.5%
floorplan           193 s       57.3% with scan-ready cells and taps
global placement    194 s       32 chains, longest 873 (limit 887), overflow 0.0995
resize              1,319 s     49 nets on trees of 5,461 buffers
placement           1,655 s     setup -530.8 to +29.4 ps in 1 round, hold +10.0 ps, 62.4%
clock tree          1,530 s     setup -286.3 ps after the tree, +30.1 ps after repair;
                                hold +4.2 ps after 2,495 buffers
global route        5,559 s     setup +15.3 ps (TNS 0), hold +18.0 ps, shift hold +17.9 ps,
                                capture hold +18.0 ps, 5 slew pins, 72.8%
==================  ==========  ===========================================================

Global route met setup and hold on its own estimate in all three modes,
where release_10 ended at -270.8 ps of setup and -262.6 ps of hold. The
difference is the egress release of commit 87c26cf, which took
``ltx_ready`` off the egress queues' pointers (runs/egress_release.rst);
the trial of the same flow on 87c26cf ended global route at -13.7 ps
(runs/grt_egress.rst). The five slew pins are left to the ECO stage and
the sign-off's electrical check.

Detailed route (12 threads) started at about 21:55. Its pin access took
about 25 minutes, its first pass about 40 minutes and ended with 28,949
markers, the second (about 35 minutes) with 4,872, the third (about 40
minutes) with 3,376, and the fourth was under way at 00:16 on 2026-12-25
with the router at 38 to 39 GB. At that rate the router's 20 passes would
not end before the run was stopped, so no routed database exists yet. The detailed route, the ECO stage, the final stage, the own checks
and the sign-off had not ended when this record was written.
