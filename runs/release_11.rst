Chain release_11: make signoff of commit 848492d
================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 848492d (the RTL with the egress release from registered done flags
and the grant at the link reset, the frozen outline of 163.512 x
245.160 um, and the flow of release_10), started at 18:48 on 2026-12-24.
The checkout was moved to commit 1524912 while synthesis ran, and to
f8826cd in global route; those commits change the pending rows, the README,
run records and the testbench, none of the stages' inputs. The run was
stopped in detailed route and started again at 00:41 on 2026-12-25 with the
same command on commit 6a7d7aa, whose content stamps took every stage
through global route from the first run, and the checkout was moved to
b0650f6 (a new directed case in the testbench) during detailed route. The
sign-off at the end of the chain therefore runs the bench of b0650f6.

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
detailed route      9,887 s     0 markers after 20 passes, 0 antenna violations
extraction          226 s
ECO stage           2,258 s     171 swaps; setup -25.6 to +3.1 ps, hold -0.9 to +2.0 ps,
                                slew pins 39 to 3, shift hold -25.9 to -9.3 ps
final               140 s       356,763 fill cells
extraction          218 s
==================  ==========  ===========================================================

Global route met setup and hold on its own estimate in all three modes,
where release_10 ended at -270.8 ps of setup and -262.6 ps of hold. The
difference is the egress release of commit 87c26cf, which took
``ltx_ready`` off the egress queues' pointers (runs/egress_release.rst);
the trial of the same flow on 87c26cf ended global route at -13.7 ps
(runs/grt_egress.rst).

Detailed route
--------------

The second start ran pin access in 17 minutes and the first three passes
in 39, 45 and 40 minutes, with the same marker counts as the first start
(28,949, 4,872 and 3,376), at up to 39.6 GB. The fourth pass took 15
minutes, and the rest together under 20::

  Completing 100% with 12 violations.
  Completing 100% with 11 violations.
  Completing 100% with 11 violations.
  Completing 100% with 0 violations.
  [INFO DRT-0198] Complete detail routing.

Misses after routing
--------------------

The ECO stage ended with three pins over the slew limit at SS and two
shift-mode hold misses at FF that no threshold voltage swap can mend. The
sign-off's timing reports read the same figures:

=====================================  ==========  ==========================================
item                                   sign-off    cause
=====================================  ==========  ==========================================
shift hold at FF, ``ilb_rd_free/D``    -10.4 ps    ``etx_ready`` through three RVT hold
                                                   buffers into an emu_clk register
shift hold at FF, ``etx_valid/D``      -8.7 ps     the same input and hold buffers
slew at SS, ``_230582__clone_8/ENA``   331.6 ps    one AND2x2 (SLVT) drives the enables
                                                   of 16 clock gate copies over 66 um,
                                                   41 fF of wire
slew at SS, ``_230582__clone_9/ENA``   328.4 ps    the same net
slew at SS, ``_230582__clone_11/ENA``  321.7 ps    the same net
=====================================  ==========  ==========================================

In shift mode at FF, test_clk reaches the test multiplexer of
``u_emu_occ`` at 116 ps (late) and that of ``u_link_occ`` at 57 ps (early),
with a 51.9 ps wire buffer (``wire5737``) on the way to the first, and the
emu_clk tree below it is deeper. The emu_clk registers are therefore
clocked at about 377 ps, against the 281 ps at which the port budget lets
the tester change its inputs. Every cell on the ``etx_ready`` path is already RVT. The
same buffers carry the block's worst functional setup path (+2.9 ps at
SS), so the path would need 10.4 ps more delay for shift hold where it
has 2.9 ps to give. A trial on the ECO stage's database that made two of the three
hold buffers ``HB2xp67`` (the same outline, and pin access on shapes that
both cells share) met shift hold at +11.7 ps but left functional setup at
-59.6 ps, so it was not taken.

The clock gate enable net was among the five slew pins of the global route
stage, whose repair works to a 20 ps margin on the estimate. Its driver is
already SLVT, and a stronger AND2 or a buffer has another outline, which
the ECO stage cannot place without routing (runs/eco_2.rst).

The project's clock report on the final database misses three of its own
bars: capture insertion of link_clk 353.4 ps and of emu_clk 372.3 ps
against 350 ps (func 325.3 and 344.5 ps), and 14 clock pins over 60 ps of
slew at TT (65.4 ps at worst, ``u_csr.w_data[10]``). Release 1.2's tree met
capture insertion at 348.0 and 335.6 ps. The clock stage's log shows where
the emu_clk tree's latency comes from: the read clocks of the four ingress
macros hang on one branch point 38.9 to 79.0 um away, so their taps arrive
at 343.4 to 351.0 ps in the first round, and the delay buffers of the
second round bring every other emu_clk tap up to 336.0 to 357.1 ps::

  cts: u_ingress_lines.g_macro\[0\].u_rf.u_macro/rclk on emu_clk_macro_13_buffer, fed from emu_clk_tree_3_0 79.0 um away
  cts: emu_clk round 1, tap means 276.0 to 351.0 ps
  cts: emu_clk round 2, tap means 336.0 to 357.1 ps

The same late emu_clk tree sets the shift-mode hold misses above, so the
next layout must feed those macro taps from a nearer point of the emu_clk
tree and aim its taps lower, and repair the clock gate enable net with a
larger slew margin before routing. Neither was run.

Own checks
----------

==================  =====================================================
check               result
==================  =====================================================
csr_sim, occ_sim    pass
xcheck              pass
cells               starting utilization 57.3% (pending row), SLVT 10.0%
scan_shift_sim      32 chains pass
occ_gate_sim        13 ps short at SS, 5 ps at FF (pending row occ_pulses)
clock report        3 misses, as above
==================  =====================================================

Sign-off
--------

The sign-off started at 04:13 with the checkout at commit b0650f6 and had
not ended at 06:05, two of its timing audits still running. The run was
stopped before it wrote its report, so there is no verdict and no record
in runs/signoff.csv. Its timing reports, one corner a session on its own
extraction, read the same worst slacks as the project's views:

=======  ======  ==========  ==========
mode     corner  setup (ps)  hold (ps)
=======  ======  ==========  ==========
func     SS      +2.9        +24.0
func     FF      +182.4      +2.6
shift    SS      +348.1      +23.8
shift    FF      +404.5      -10.4 (2)
capture  SS      +4.4        +20.6
capture  FF      +196.9      +0.4
=======  ======  ==========  ==========

Its slew report at SS lists the three clock gate enables above. Its
mutation check had ended: of the 54 mutants in its list, 48 are caught, 2
hang the bench and 4 are equivalent, and mutant 33 (``write_set ==
request_held_set`` inverted) is caught by the reset_link run. The kit
deck's marker list holds 20 rules, most of them via enclosure and spacing
classes on M3 to M8; which of them the sign-off judges had not been read
when this record was written.
