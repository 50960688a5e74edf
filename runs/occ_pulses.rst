Controllers' pulse check without allowance, on the trial clock stage
====================================================================

Exit criterion 1 asks that each controller pass no pulse narrower than half a
period across shift, capture and return to shift. The gate-level check
(``scripts/occ_gate_sim.sh``, ``tests/cases/occ_pulses_tb.sv``) allowed
21 ps below half a period (DISTORTION 0.02 ns and 1 ps of SLACK) and judged
high pulses and low phases against that, so release 1.2's low phase of
0.487 ns at SS passed. The testbench now rounds every high pulse and low
phase to the simulation's 1 ps and fails any below half a period, and prints
the largest shortfall. The RTL run is unchanged in effect (no shortfall at
1.0, 4.0 and 1.37 ns), and ``scripts/occ_sim.sh --broken-gate`` still fails
on its extra pulses.

Database
--------

The clock stage (``5_cts.odb``) of a trial of commit 2cd109b in the frozen
outline, copied out of the trial's build folder. It has no routing, so the
delays come from parasitics estimated from placement. The strict check
fails on it::

  occ_gate_sim: u_emu_occ at slow
  narrowest pulse 0.504 ns, low phase 0.487 ns, latency 0.080 ns (fast); 1.005 ns, 0.995 ns, 0.038 ns (cfg)
  largest shortfall against half a period 13 ps (fast), 5 ps (cfg)
  OCC FAIL 0 errors, 380 pulses or low phases under half a period
  FAIL occ_gate_sim (build/flow/5_cts.odb)

==========  ======  ===============  =========  ==========  =================
Controller  Corner  Narrowest pulse  Low phase  Shortfall   cfg_clk mux low
==========  ======  ===============  =========  ==========  =================
u_link_occ  SS      0.503 ns         0.488 ns   12 ps       0.995 ns (5 ps)
u_link_occ  FF      0.502 ns         0.495 ns   5 ps        0.999 ns (1 ps)
u_emu_occ   SS      0.504 ns         0.487 ns   13 ps       0.995 ns (5 ps)
u_emu_occ   FF      0.501 ns         0.496 ns   4 ps        0.999 ns (1 ps)
==========  ======  ===============  =========  ==========  =================

The narrowest low phase lies between the two capture pulses, as in
release 1.2 (0.487 ns). Low phases in functional mode read 0.496 to
0.497 ns at SS. The same trial's global route database, with parasitics
from its global routes (``OCC_SPEF_SLOW`` and ``OCC_SPEF_FAST``), reads
alike:

==========  ======  ===============  =========  ==========  =================
Controller  Corner  Narrowest pulse  Low phase  Shortfall   cfg_clk mux low
==========  ======  ===============  =========  ==========  =================
u_link_occ  SS      0.504 ns         0.487 ns   13 ps       0.995 ns (5 ps)
u_link_occ  FF      0.502 ns         0.494 ns   6 ps        0.999 ns (1 ps)
u_emu_occ   SS      0.504 ns         0.488 ns   12 ps       0.995 ns (5 ps)
u_emu_occ   FF      0.501 ns         0.495 ns   5 ps        0.999 ns (1 ps)
==========  ======  ===============  =========  ==========  =================

Cause
-----

Each cell of the capture path delays the falling edge more than the rising
one at SS, so the high pulses widen and the low phase between them narrows
by the sum. The path is the port buffer, the capture gate, the test
multiplexer's B1 input and the functional multiplexer's B1 input, with no
buffer between them. From the SDF of ``u_link_occ`` at SS (the slow side of
each triple, as the simulation takes it):

=================================  ========  ========  =========  ========
Cell and arc                       Rise      Fall      Simulated  In use
=================================  ========  ========  =========  ========
wire to the port buffer            3.68 ps   3.45 ps   -0.23 ps   -0.23 ps
``BUFx6f`` port buffer, A-Y        19.97 ps  21.06 ps  +1.09 ps   +1.09 ps
``ICGx2`` capture gate, CLK-GCLK   14.08 ps  15.03 ps  +0.95 ps   +0.95 ps
``AO22x2`` test mux, B1-Y          16.97 ps  22.26 ps  +5.29 ps   +0.39 ps
``AO22x2`` functional mux, B1-Y    21.87 ps  27.95 ps  +6.08 ps   +0.86 ps
sum                                                    +13.2 ps   +3.1 ps
=================================  ========  ========  =========  ========

The rise and fall columns are the SDF's unconditional entries, which the
simulation reads, and the last column is the fall less the rise in the
state that the cell is in when it passes the capture pulses.

The kit's Liberty gives each multiplexer arc a delay for every state of the
other three inputs, and OpenSTA writes each state as a COND entry of the SDF
beside an unconditional entry, which is the worst of them. Icarus applies no
COND entry (a test with the kit's AO22 model left the delay at zero), so the
cut keeps the unconditional entries. Their falls come from states with both
selects high: for the test multiplexer ``~A1 & A2 & B2`` (22.26 ps) and for
the functional multiplexer ``~A1 & A2 & B2`` (27.95 ps). Break-before-make
never sets both selects of the functional multiplexer, and the test
multiplexer's selects are scan_en and its inverse. In capture the test
multiplexer is in ``~A1 & ~A2 & B2`` (16.97 and 17.36 ps), and the
functional multiplexer rises with A1 high and falls with A1 low, because
clk_in leads the gated clock by the gate and the test multiplexer (21.93
and 22.79 ps). So 10.1 ps of the 13.2 ps are the simulation's worst-state
delays, and 3.1 ps are the cells' own. In functional mode the functional
multiplexer's A1 arc in its own state (``A2 & ~B1 & ~B2``) falls 0.33 ps
faster than it rises, against 3.78 ps slower as simulated.

At FF the same arcs in the states that occur turn the other way: the port
buffer and the gate add 0.20 and 0.24 ps, and the test and functional
multiplexers take off 0.75 and 0.66 ps. The path's distortion therefore
changes sign between the corners, and no single choice of the kit's cells
meets half a period at both. Sizes and flavours of the same cells change
the sum by 2 ps at most at SS in a timer of the bare cells (``AO22x1`` for
``AO22x2``, other port buffers and gate sizes).

Trial of another structure
--------------------------

A copy of the clock stage database had each of the five clock
multiplexers rebuilt as two NAND2 stages (``NAND2x2``, one input pair each,
and a third NAND2 under the old name) and each of the three clock port
buffers as two ``INVx4``, then legalized. A NAND2 arc depends on no other
input's state, so the simulation reads the delays that occur, and two
inverting stages of one cell largely cancel their imbalance:

==========  ======  ===============  =========  ==========  =================  ==========
Controller  Corner  Narrowest pulse  Low phase  Shortfall   cfg_clk mux low    Latency
==========  ======  ===============  =========  ==========  =================  ==========
u_link_occ  SS      0.498 ns         0.499 ns   2 ps        1.001 ns (1 ps)    93 ps
u_link_occ  FF      0.501 ns         0.498 ns   2 ps        0.998 ns (2 ps)    45 ps
u_emu_occ   SS      0.498 ns         0.499 ns   2 ps        1.001 ns (1 ps)    102 ps
u_emu_occ   FF      0.501 ns         0.496 ns   4 ps        0.998 ns (2 ps)    48 ps
==========  ======  ===============  =========  ==========  =================  ==========

It still misses half a period at both corners, now with the high pulses
short at SS, and it adds 14 to 22 ps of insertion at SS to a tree whose
capture insertion met 350 ps by 2.0 ps in release 1.2. It is not taken.

Result
------

Half a period is not met. The miss stands in ``signoff/pending`` as
``occ_pulses`` with its shortfall of 13 ps, and the check prints each
controller's shortfall while that row stands and fails where one exceeds
it. With the row set to 12 ps the same run failed on ``u_emu_occ`` at SS
(13 ps). Not checked: routed or extracted parasitics, and the release's
own netlist, which the next layout run gives.
