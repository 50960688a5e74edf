Chain release_6: one make signoff of commit 1e464df
===================================================

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 1e464df (a detached worktree with an empty build folder), started
at 22:16 on 2026-12-22, beside the sign-off of release_5 until 23:05 and
alone after it. Against release_5 it changes only the global route stage:
slew is repaired with 20% of margin in place of 10%, and once more after
the stage's last hold and setup repairs (runs/release_5.rst gives the
cause of both slew pins that release_5 left).

Its pending list was settled before its sign-off started: once the ECO
stage had printed no slew violation left, with setup and hold met, the
electrical row was taken out (this commit), and the worktree was moved
here while the final stage ran. This commit differs from 1e464df only in
``signoff/pending``, the README, the integration notes, pictures and run
records, none of them an input of a flow stage.

Stages
------

Times are the stages' own, as the chain's log prints them. The stages up
to the clock tree ran beside release_5's sign-off and took longer than in
release_5; from the global route stage's end the machine was its own.

==================  ========  =========  ===================================================
stage               release_6 release_5  result in release_6
==================  ========  =========  ===================================================
synthesis           207 s     162 s      as release_5
floorplan           48 s      33 s       54.2%
grid                22 s      19 s
global placement    115 s     61 s       32 chains, longest 822 (limit 823)
resize              226 s     150 s      46 nets on 5,205 buffers
placement           533 s     365 s      setup +29.4 ps, hold +10.0 ps, 59.4%
clock tree          689 s     529 s      setup -9.32 ps, hold +4.80 ps
global route        2,255 s   2,165 s    setup +14.7 ps (TNS 0), hold +18.0 ps, 0 slew
detailed route      3,784 s   4,083 s    0 markers; 1,073,057 um, 1,568,034 vias
extraction          80 s      79 s
ECO stage           888 s     963 s      46 swaps; setup +3.0 ps, hold +8.1 ps, 0 slew
final               79 s      78 s
extraction          88 s      101 s
==================  ========  =========  ===================================================

The global route stage's slew repair with 20% of margin found 203 slew
violations on its estimate (51 with 10% in release_5) and inserted 396
buffers on 196 nets (104 on 51), and its repair after the last hold and
setup repairs found none left::

  global_route: setup wns -17.6 to 14.7 ps, tns 0 ps, hold wns -18.4 to 18.0 ps
  global_route: shift hold wns -105.2 to 18.0 ps
  global_route: capture hold wns 16.2 to 18.0 ps
  global_route: capture setup wns -58.4 ps before the last setup repair
  global_route: 0 slew violations before the last slew repair
  global_route: 0 slew, 0 capacitance and 0 fanout violations, design area 26313 um2, utilization 68.6%

Capture setup, -58.4 ps after the test modes' hold repairs, was +14.7 ps
on the stage's saved database in a timing session with the capture
constraints and the slow corner alone, after the functional setup repair.
On that database the two pins of release_5 read 185.4 ps
(``u_emu_rx.beat_data[134]`` D) and 57.3 ps (``scan_out_2_buffer/A``).

The router's passes: 35,308, 4,157, 2,763, 39 and 0 markers, 56 min 22 s
and 12 h of CPU in all, peak 37.3 GB. The ECO stage's lines::

  eco: 46 threshold voltage swaps (0 for slew, 45 and 0 for setup in func and capture, 1, 0 and 0 for hold in func, capture and shift), no net routed again
  eco: setup wns -6.1 to 3.0 ps, hold wns 0.1 to 8.1 ps, slew violations 0 to 0
  eco: on the start's extraction, shift hold 2.4 to 2.4 ps
  eco: on the start's extraction, capture hold 8.1 ps before its swaps and setup 3.1 ps

The final database was written at 00:46, 2 h 30 min after the start, and
the sign-off started at once on this commit.

Sign-off, release_6
-------------------

``signoff run signoff/csa.toml -j 14 --record`` on commit 715a350 ran from
00:47 to 02:33 on 2026-12-23 (4,336 s, beside the own checks and the
views). Its verdict line::

  SIGNOFF PASS csa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks, with the time at which each ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  size         2 of 2 items passed, 29 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 68 s
  PASS  design       14 of 14 items passed, 86 s
  PASS  bench        18 of 18 items passed, 108 s
  PASS  placement    4 of 4 items passed, 148 s
  PASS  equiv        6 of 6 items passed, 192 s
  PASS  coverage     3 of 3 items passed, 197 s
  PASS  grid         7 of 7 items passed, 431 s
  PASS  lvs          7 of 7 items passed, 470 s
  PASS  gatesim      24 of 24 items passed, 684 s
  PASS  rtl          6 of 6 items passed, 808 s
  PASS  drc          3 of 3 items passed, 818 s
  PASS  mutants      2 of 2 items passed, 914 s
  PASS  crossings    13 of 13 items passed, 1543 s
  PASS  parasitics   3 of 3 items passed, 1662 s
  PASS  electrical   19 of 19 items passed, 1663 s
  PASS  slack        72 of 72 items passed, 1669 s
  PASS  corners      14 of 14 items passed, 1669 s
  PASS  power        5 of 5 items passed, 1773 s
  PASS  macros       11 of 11 items passed, 2899 s
  PASS  routing      6 of 6 items passed, 2985 s
  PASS  ir           2 of 2 items passed, 3204 s
  PASS  constrained  26 of 26 items passed, 4334 s
  PASS  clocks       27 of 27 items passed, 4334 s
  PASS  exceptions   3 of 3 items passed, 4335 s
  PASS  sdc          35 of 35 items passed, 4336 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable in a worktree outside the project's checkout;
the limits file in ``signoff/`` is the locked one unchanged.

Worst slack of every mode and corner from the sign-off's timing reports
(ns), and the count of pins over the slew limit::

  func     SS  setup 0.0031  hold 0.0203  slew 0
  func     TT  setup 0.1480  hold 0.0158  slew 0
  func     FF  setup 0.2101  hold 0.0102  slew 0
  capture  SS  setup 0.0031  hold 0.0203  slew 0
  capture  TT  setup 0.1646  hold 0.0158  slew 0
  capture  FF  setup 0.2243  hold 0.0084  slew 0
  shift    SS  setup 0.3457  hold 0.0089  slew 0
  shift    TT  setup 0.3819  hold 0.0084  slew 0
  shift    FF  setup 0.4034  hold 0.0011  slew 0

From the start of ``make signoff`` to the end of its sign-off took 4 h 17
min (22:16 to 02:33), of which the first 49 min ran beside release_5's
sign-off.

Own checks, release_6
---------------------

csr_sim, occ_sim (RTL), xcheck, scan_shift_sim (``SCAN PASS 32 chains``),
occ_gate_sim and the views passed. Two own checks fail, as in release_5:

- ``scripts/check_cells.tcl``: starting utilization 54.2% against 53%;
  SLVT 14,715 of 150,057 cells (9.8%); placed utilization 68.6%.
- ``scripts/clock_report.tcl``: capture insertion 355.7 ps (link_clk)
  and 354.1 ps (emu_clk) against 350 ps; func 327.3 and 326.1 ps, skew
  45.4 and 53.1 ps, cfg_clk 7.7 ps from the link_clk mean, clock pin slew
  at TT 36.0 ps.

The controllers' pulse table on the routed netlist is the same as
release_5's (narrowest pulse 0.505 and 0.502 ns at SS and FF for
u_link_occ, 0.505 and 0.501 ns for u_emu_occ).
