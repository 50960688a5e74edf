Chain release_5: one make signoff of commit c7f4642
===================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean checkout of
commit c7f4642 (a detached worktree with an empty build folder), started
at 19:24 on 2026-12-22 on a newly booted machine (15 cores, 48 GB), with
no other run beside it. Against release_4 (commit 6bc6e13,
runs/release_3.rst) it adds the resize stage's buffer trees by location
on data nets of 200 loads and more (``flow/location_tree.tcl``,
runs/place_14.rst); the RTL is the freeze of 24a6bc0.

This record is written as the stages end.

Stages to global routing
------------------------

Times are the stages' own, as the chain's log prints them; the figures are
each stage's summary lines. The new machine runs the same stages in about
half of release_4's time (synthesis 162 s against 399 s).

==================  ========  =========  ===================================================
stage               release_5 release_4  result in release_5
==================  ========  =========  ===================================================
synthesis           162 s     399 s      149,726 cells after the global route stage
floorplan           33 s      116 s      scan-ready cells and taps 17,129.4 um2, 54.2%
grid                19 s      40 s       46,289 rail vias capped on M2
global placement    61 s      189 s      25,090 flops in 32 chains, longest 822 (limit 823)
resize              150 s     395 s      46 nets of 200 loads or more on 5,205 buffers
placement           365 s     919 s      setup +29.4 ps, hold +10.0 ps, 59.4%
clock tree          529 s     1,281 s    setup -9.32 ps, hold +4.80 ps
global route        2,165 s   3,642 s    setup +14.6 ps (TNS 0), hold +18.0 ps every mode
==================  ========  =========  ===================================================

The clock tree and global route stages repeat run place_14's figures
(runs/place_14.rst) to the figure: 2,228 hold buffers in the tree stage,
one slew miss on the estimate after global routing, 26,273 um2 of cell
area (68.5%). Capture setup read -3.4 ps before the global route stage's
last setup repair, which then reads func only; the ECO stage reads every
mode on the extraction.
