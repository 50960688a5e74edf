Run place_8: the RTL with the recovery rules, memories kept at their width
==========================================================================

This run placed the RTL of commit 074d476, which builds the two recovery rules
of the snoop filter, with synthesis from commit 6e74c7f, which keeps memories
at their own width. The sign-off's comparison of the placed netlist with the
RTL had failed on an earlier placement of the same RTL (8,548 of 24,971
registers' next states differ), because Yosys had widened the responder's
``entry_timer`` and ``slot_mark`` arrays by a factor of eight, so that the
netlist's ``entry_timer[1]`` held the RTL's entry 8. Synthesis now runs the
coarse steps itself with ``memory -nowiden``. Run with 6 threads in
``build/flow2``::

   1_synth: 316 s
   cells 117360
   4_1_global: 140 s
   scan_stitch: 24957 flops in 32 chains, mean 779.9, longest 817 (limit 818), shortest 100
   4_2_resized: 305 s
   4_place: 1034 s
   repair_timing: setup wns -1120.8 to -1.7 ps, tns -566840 to -10 ps in 2 rounds
   repair_timing: hold wns 9.9 ps after 2 rounds, design area 22228 um2, utilization 58.0%
   repair_timing: 120378 cells with taps, slvt 7333 (6.1%)

=============  =========  =========  =========  =========
mode, corner   setup WNS  setup TNS  hold WNS   failing
=============  =========  =========  =========  =========
func, SS       -1.7 ps    -10.0 ps   22.0 ps    11
func, FF       213.6 ps   0          9.9 ps     0
capture, SS    -1.7 ps    -10.0 ps   22.0 ps    11
capture, FF    253.6 ps   0          9.9 ps     0
=============  =========  =========  =========  =========

The recovery rules added 4,600 cells from synthesis (112,753 before) and 1,036
scan flops; the die grew to 161.676 x 242.460 um at the same 53% starting
utilization. The longest chain, 817 flops, is one below the limit of 105% of
the mean.
