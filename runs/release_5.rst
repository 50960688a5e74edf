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
