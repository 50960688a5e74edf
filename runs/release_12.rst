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
==================  ==========  ===========================================================

Against release_11, synthesis has 5,651 more cells and the floorplan 2.5
points more of the core, most of them the four more places of each egress
queue. Placement ends 16.9 ps closer to the setup limit (+12.5 against
+29.4 ps) at 65.2% against 62.4%.

The stages after placement were still running when this record was
written.
