# csa: coherent-link speed adapter

`csa` is one port of an emulation system's host-link interface chip. It
terminates a symmetric coherence link of 256-byte flits on its west edge and
feeds the emulator transport on its east edge, behind which a device model runs
far slower than the link. A snoop filter of 256 sets of four ways tracks the
lines that the model caches, answers host snoops that miss it or hit a clean
line, and forwards the rest. The block is one flat level on ASAP7 at 1.0 GHz,
with eight `fakeregfile_128x64` line-buffer macros and two `fakeram_256x64`
snoop-filter macros, closed in functional, scan shift and at-speed capture
modes.

![placed layout](doc/layout.png)

The placed cells of the layout of main (chain release_14 of commit
ccfd0df, run place_28), coloured by unit: snoop filter red, packer orange, unpacker olive, emulator
transmitter green, receiver cyan, header queues blue, line-buffer control
purple and brown, registers pink, other cells grey, macros dark grey, drawn
by `make layout-png`'s commands from the placed database. The routed metal of the
final GDS of release_13 (commit fc6e842; M3 green, M4 orange, M5 red, M6 purple, M7 cyan, grid straps
included) is in [doc/layout_routed.png](doc/layout_routed.png), drawn by
`scripts/gds_png.py` as `make layout-gds-png` runs it.

The specification is [doc/interface.rst](doc/interface.rst) (ports, formats,
filter rules, resets, registers) and [doc/plan.rst](doc/plan.rst) (units,
protocol decisions, clocking, floorplan and budgets). The review of the plan
and its tests are in [doc/design_review.rst](doc/design_review.rst).

## Status

**Main is ahead of release 1.2 and not signed off. Its layout, chain
release_14 (one `make signoff THREADS=12 SIGNOFF_ARGS=--record` on a clean
checkout of commit ccfd0df, whose RTL and constraints are main's),
was written to its final database and GDS in 3 h 39 min, but its whole
sign-off has not run (runs/release_14.rst). The timing checks alone pass
setup and hold in every mode and corner and fail electrical on five pins
of one net over the slew limit, and the project's clock report finds the
capture insertion of emu_clk at 369.7 ps against 350 ps; link_clk's, the
miss of release_13, is met at 339.2 ps. The last layout with a whole
sign-off is release_13 (commit a1a8b22, its ECO stage and sign-off on
fc6e842), which carries none of the four write-back repairs below and
misses the rtl check and link_clk's capture insertion (355.1 ps). Each
miss stands in `signoff/pending`.**

The RTL on main repairs seventeen coherence faults (the interface
specification gives the repaired rules). Thirteen are in release_13: a
grant frees only its own read's tracker entry, and only once every snoop
taken before its last slot is decided; reads that ltx had taken whole stay
tracked across a link reset and are placed in the table again; a link
reset alone keeps the emulator side, the ingress queues and every message
that erx took, which passes the filter again unless ltx had taken it whole
(runs/link_reset_replay.rst); requests and write-backs of a line leave
after the model's earlier answers with data; an answer with data converts
its line's pending write-back; a needed recovery mark is never refused; a
grant that lrx takes just before a link reset still reaches the request
tracker (runs/grant_at_reset.rst); answers that wait in the packer through
an emulator reset drop the egress queue places they name; a DIRTY_EVICT
that still waits ahead of the filter when an answer with its line's data
passes is marked as given, and passes again after a link reset as
CLEAN_EVICT; the lrx credits after a link reset count the ingress queues'
contents at the width of their counts; FLUSH waits for the host responses
that lrx took before the link reset; the placement of a kept read no
longer waits for forwarded snoops of its line; and a kept read leaves the
tracker once placed however many snoops were decided since its grant
(runs/tracker_stamps.rst). The egress queues have 14 places
(`HDR_QUEUE_DEPTH` + 6), which brings the workload's egress rate to 8.00
cycles per flit on seeds 1 to 8 (runs/egress_places.rst).

Four more are on main only (runs/writeback_faults.rst). A DIRTY_EVICT that
erx took before an answer with its line's data leaves as CLEAN_EVICT also
when the answer's snoop kept the way S or O, and the give reaches copies
already staged or in the pipeline. Recovery lasts until the FLUSH_ACK of
the last link reset's own FLUSH passes the filter. The write-back list
records every write-back that leaves with data, so that a write-back sent
before a link reset, and a BI_ACK that no back-invalidation expects after
one, hold their line L until the GO_WB and a snoop or answer of the line
cannot overtake the data. Each has a directed case that fails on the RTL
before it.

On commit 050a3a9, `signoff run --only lock,design,bench,mutants,coverage`
passes: the bench's 18 runs in 16.5 s of simulation, 97.6% of lines and
96.9% of branches covered, and 30 of 30 mutants caught over all modules
and 20 of 20 in control logic (4 proved equivalent). On ccfd0df four
mutants had survived, in the filter's recovery marks (two), its
write-back list and its wake of a held request, and the reset_link run
has a case for each since (runs/writeback_faults.rst).

The flow on main mends the two misses of release_13, and release_14
carries both mends. Synthesis had tied the queue field of the
packer's response tags high, because every write sets it and the tags have
no reset, while the rtl check starts such registers at zero; with state
machines extracted, those 8 bits left 8,696 registers unproved. Synthesis
now keeps the field (4 flops), and the rtl check proves all 29,329
registers, 1,318 macro inputs and 587 outputs on a stitched global
placement (runs/rtl_check.rst), as it does all 29,416 on release_14's
(runs/release_14.rst). The clock stage splits a branch point whose
latest tap stands more than 5 ps behind every other branch point, each half
driven from its own buffer at its taps' centre; on the placement of
b33e5d5 the capture insertion of link_clk reads 337.4 ps at the clock stage
against 344.7 ps before (runs/cts_trial_10.rst), and release_14's clock
stage reads 337.2 ps for link_clk and 341.3 ps for emu_clk, and its final
database 339.2 and 369.7 ps (above). The north controller
region is centred on the cfg_clk pin, and the cfg_clk gate copies drive
nets named apart from them.

The table below is that of release_13, the last layout with a whole sign-off.

The chain release_13 (`make signoff THREADS=12 SIGNOFF_ARGS=--record` of
commit a1a8b22, whose RTL and constraints are main's) started at 15:51 on
2026-12-25: 59.7% starting utilization, setup +29.3 ps after placement and
+24.4 ps after the clock tree, +15.0 ps of setup and +18.0 ps of hold in
every mode with no slew violation at global route (75.9%), and no marker
after detailed route (9,667 s). Its ECO stage ran again from the
extraction on commit fc6e842, whose flow is main's: the extraction and the
stage rename three clock nets that shared their names with the cfg_clk gate
copies driving them (58a11fe), and a setup miss that no threshold voltage
swap mends now slows its register's clock leaf, one threshold voltage step
at a time, with guards on the leaf's hold and launched setup. Setup at SS
on the routed extraction went from -22.0 ps to +3.2 ps (158 swaps, two of
them the clock leaf of `u_snoop_filter.f1_op[100]`), hold +2.0 ps in func,
+10.3 ps in capture and +4.7 ps in shift. The final database and GDS
followed, and the whole sign-off ran on the checkout of fc6e842 from 23:30
to 01:58 (runs/release_13.rst, rows place_26 to eco_10; its figures are
in `runs/signoff.csv`):

    SIGNOFF FAIL csa (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off passed every check but rtl. Its timing reads setup +3.2 ps at
SS in func and capture, hold +10.3 ps at FF in func, +10.1 ps in capture
and +4.3 ps in shift, with no slew, capacitance or fanout violation; DRC,
LVS, routing, IR drop, power, gate-level simulation of all 12 runs on both
netlists from four starts each, equivalence of the final netlist with the
synthesis netlist, coverage and mutants pass. The rtl check compares the
final netlist with the RTL register by register: it finds 489 registers of
the RTL and 193 of the netlist without a partner, cannot prove 8,691 of
29,006 registers' next states, and names six that differ (`isnp_wr_valid`,
`snp_credit`, `u_link_tx.req_wr`, `u_snoop_filter.f3_tracked`,
`u_snoop_filter.rqo_back`, `u_snoop_filter.turn`). Since the equivalence
check passes, the difference lies between the RTL and the synthesis
netlist. A trial that listed the 298 RTL registers that have no register
of their name in the netlist (merged copies of the filter's F3 fields, the
units' reset copies, Gray top bits, constant tag bits) as moved left the
figures unchanged, and the check then named the reset controller's hold
copies (`emu_queue_rst`, `u_emu_rx.xrst`, the queues' `wr_hold`) as
differences that no moved register reaches. The same check on release_11's
database (commit 848492d) fails too, on six registers behind constant tag
bits, where release 1.2's passed. The cause, found since, is those tag bits
(above and runs/rtl_check.rst).

| target | requirement | release_13, commit fc6e842 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, rtl only | sign-off of release_13 |
| setup at sign-off | 0 ps or better | +3.2 ps at SS (func and capture) | sign-off's timing reports |
| hold at sign-off | 0 ps or better | +10.3 ps at FF (func), +10.1 ps (capture), +4.3 ps (shift) | sign-off's timing reports |
| slew, capacitance, fanout | Liberty's and the SDC's limits | none over; electrical PASS (19 of 19) | sign-off of release_13 |
| RTL against the final netlist | every register proved | **8,691 of 29,006 registers not proved, 6 differ**; gate-level simulation PASS (48 of 48 runs on each netlist) | sign-off of release_13 |
| detailed route | no marker | 0 markers (9,667 s); routing PASS (6 of 6) | route_10; sign-off of release_13 |
| DRC, LVS | none | PASS, PASS | sign-off of release_13 |
| static IR drop | 3% per rail at SS | 1.54% VSS, 1.87% VDD | sign-off of release_13 |
| power | (reported) | 142.8 mW for the workload at SS: clock 26.7, registers 15.4, logic 18.7, macros 82.0 mW | sign-off of release_13 |
| die area, throughput goals | die at most 40,120 um2; 8 cycles per flit each way, one filter operation per cycle, snoop miss at most 24 cycles | 40,087 um2; 8, 8, 0.995, 17; goals PASS | sign-off of release_13 |
| insertion delay, controller included | at most 350 ps in func and capture | 326.6 / 293.6 ps (func), **355.1** / 321.6 ps (capture) | `scripts/clock_report.tcl` on the final database |
| skew per domain | at most 80 ps | 51.1 ps link_clk, 42.2 ps emu_clk | `scripts/clock_report.tcl` |
| cfg_clk against the mean link_clk arrival | within 50 ps | 7.6 ps | `scripts/clock_report.tcl` |
| clock pin slew at TT | at most 60 ps | 29.5 ps, none over | `scripts/clock_report.tcl` |
| SLVT share | at most 28% of cells | 10.2% (17,357 of 169,922) | `scripts/check_cells.tcl` |
| starting utilization | 53% | **59.7%** (75.9% routed, without fill) | `scripts/check_cells.tcl` |
| scan | 32 chains, none over 105% of the mean | 32 chains, longest 935 against a limit of 942; shift through every chain of the final netlist passes | `scripts/scan_sim.sh` |
| size | synthesised cells at most 1.5 times 100,000 | 137,379 | synthesis; size PASS |
| output hold at TT and FF | 0 ps or better against L of 284 and 245 ps | +36.0 ps at TT and +19.2 ps at FF (func), +57.5 and +36.6 ps (capture) | `make views` and its report script at TT |
| scan_en to every SE pin in capture | at most 1.0 ns | 687.5 ps at SS (slack +279.0 ps) | `make views`, capture at SS |

Open on main:

- the layout of main's RTL, chain release_14, has no whole sign-off yet;
  on its final database five pins of `u_emu_rx.beat_data[194]`, driven by
  an INVx1 over about 55 um, are up to 507.5 ps against the 320 ps slew
  limit, and the capture insertion of emu_clk is 369.7 ps, its latest tap
  behind three delay buffers that came out later than the clock stage's
  estimate, because legalization spread them about 18 um apart
  (runs/release_14.rst). The net's route came out four times longer than
  its estimate, and the ECO stage's swaps cannot mend either. The clock
  stage of main now locks the tree's buffers, and global route from
  release_14's placement then reads +13.0 ps of setup and 7 slew pins
  (-8.9 ps and 14 before), not yet routed;
- release_13's rtl check and capture insertion of link_clk, 355.1 ps
  against 350 ps, as above; both are mended on trial databases of main;
- the starting utilization of main's RTL is 60.1% in the frozen outline
  (signoff/pending, runs/egress_places.rst, runs/writeback_faults.rst);
- a DIRTY_EVICT now waits while more than five write-backs wait for their
  GO_WB, in and out of recovery, so a host that holds its GO_WBs slows the
  model's write-backs; a write-back that finds the write-back list full
  holds nothing; and any BI_ACK that passes while a back-invalidation is
  open is taken as its answer, also one whose back-invalidation a link
  reset dropped. The last was found by reading the RTL and was not
  simulated (runs/writeback_faults.rst);
- `make signoff` from a clean checkout no longer fits in six hours: the
  stages of release_13 took 5 h 41 min to the final database and its
  sign-off 2 h 28 min; release_14 took 3 h 39 min to its final database,
  detailed route 1 h 33 min of it (runs/release_13.rst,
  runs/release_14.rst);
- the egress window in which erx is kept full of the model's responses,
  three in four with lines, reads 8.03 cycles per flit on seed 7 (8.00 on
  the others of seeds 1 to 8, and on seed 1, which the bench runs); its
  cause was not found;
- a DIRTY_EVICT of a line that the host keeps snooping waits, as the
  interface specification requires, for the model's response to each
  forwarded snoop of the line, so the model's requests and a FLUSH_ACK
  behind it wait as long as the snoops overlap. This was found by reading
  the RTL against the rules and was not simulated;
- when a link reset ends during the emulator reset handshake, erx opens
  about 22 cycles after emu_rst_n rises, where the interface specification
  (Resets) has every port accept a transfer in the first cycle after its
  reset ends. The bench's case of that reset turns off its check of erx's
  opening there, as its power-up does, and whether the handshake counts as
  part of the reset is not settled;
- the controllers' pulse check, now without allowance, misses half a period
  by 13 ps at SS (signoff/pending, runs/occ_pulses.rst);
- inside the ECO stage the timer's kept worst slack read -1108.2 ps after
  the functional setup swaps, where a full path search read -8.0 ps, so
  the clock leaf step's guard on the worst slack did not act; the stage's
  closing figures, read afresh, agree with the sign-off
  (runs/release_13.rst).

The figures in the table below are those of release 1.2.

**Release 1.2 is commit 5fa7543, and it is signed off.** One `make signoff
THREADS=14 SIGNOFF_ARGS=--record` of the chain release_7
(runs/release_7.rst), started on a clean checkout of 5fa7543 at 03:38 on
2026-12-23, wrote its final database after 2 h 36 min and ended its
sign-off at 07:56, 4 h 18 min in all, with:

    SIGNOFF PASS csa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release 1.2 differs from release 1.1 only in the clock stage: each macro
clock pin is on a branch of its own, two buffers deep, and every tap of
more than 16 leaves is split by location (runs/cts_trial_6.rst). That
closed the capture insertion that release 1.1 missed: 348.0 ps on link_clk
and 335.6 ps on emu_clk against 350 ps (355.7 and 354.1 ps before), skew
34.3 and 37.9 ps. The tag is `v1.2`. Every own check passes on its
database except the starting utilization and the controllers' pulse
check, which now judges the netlist without allowance; the table below
gives release 1.2's figures.

Open:

- the starting utilization, 54.2% against 53 +/- 1% in the frozen outline
  (`scripts/check_cells.tcl`; 53.7% without the taps): the die is held at
  39,200 um2 by the die area goal, the RTL is frozen, and the scan-ready
  cells grew to 17,129 um2 with the RTL's batches; the floorplan already
  counts the netlist without the mapper's buffers. Three mappings met the
  target, at 52.0%, 52.8% and 53.4% (the kit's cells of fractional drive
  only, the same at xp5 and more, and the platform's area script), and
  each left placement further from timing than release 1.2, by 309.8,
  159.4 and 15.9 ps of setup; the nearest, the area script, was 27.4 ps
  worse at global route (-29.1 ps) and its chain release_9 was stopped
  there. None was taken (runs/start_util.rst);
- the port registers' distance to their pins (three ways tried,
  runs/place_10.rst), in `signoff/pending`;
- the controllers' low phase between the two capture pulses, 0.487 ns at
  SS against half a period, in `signoff/pending` as `occ_pulses`: every
  cell of the capture path delays the falling edge more than the rising
  one at SS and less at FF, and the simulation takes each multiplexer arc
  at its worst state (runs/occ_pulses.rst);
- the capture insertion of link_clk meets 350 ps by 2.0 ps only, and the
  global route stage left one clock gate enable at -1.7 ps of its estimate
  (`_208109_/ENA`, a 900 ps path from the snoop responder), which the ECO
  stage's swaps closed after routing (runs/release_7.rst).

The flow after release 1.2 differs from it in one change, not yet in a
release: repair may size the scan flops and change their flavour, which
the cell list barred (runs/scan_sizes.rst). On release_7's synthesis its
stages reached +27.7 ps of setup after the clock tree and +15.5 ps at
global route (runs cts_15 and grt_12), against -12.4 and -1.7 ps in
release_7. Taken on through routing and the ECO stage, it ended with setup
at +3.4 ps but hold at -0.8 ps (func) and -2.4 ps (capture), so hold must
be closed before it goes into a release. The figures below stay those of release 1.2 until one `make
signoff` of that flow has run from a clean checkout.

The constraints after release 1.2 take the neighbours' latency at TT and
FF as at most 284 and 245 ps, in place of 272 and 232 ps, which the built
trees had passed, and time scan_en in capture mode, bounded at 1.0 ns to
every SE pin. On a trial of the frozen outline through global route the
worst output hold at TT and FF is +30.8 ps and the worst scan_en path
677.5 ps, on parasitics of the global routes (runs/trial_constraints.rst).

**Release 1.1 is commit 715a350 (tag `v1.1`), signed off** by the chain
release_6 (runs/release_6.rst): SIGNOFF PASS, 27 passed; setup +3.1 ps at
SS, hold +1.1 ps at FF; it missed capture insertion (355.7 and 354.1 ps)
and the starting utilization in the own checks. It differs from release
1.0 in the global route stage's slew repair (commit 1e464df).

**Release 1.0 is commit 7ec9eb0 (tag `v1.0`), not signed off.** The chain
release_5 (runs/release_5.rst) ended SIGNOFF OPEN on electrical, with 2
pins over 320 ps at SS (`u_emu_rx.beat_data[134]` at 351.6 ps and
`scan_out_2_buffer/A` at 320.4 ps), which release 1.1 closed. The RTL of
all three releases is the freeze of 24a6bc0.

The ECO stage does not route: a second detailed route after buffer
repairs needs more than the machine's 48 GB (runs/eco_2.rst), so it mends
only what threshold voltage swaps can. Hold and slew are therefore
repaired with margin before routing.

## Targets and measured results

This table is release 1.2's, the last layout signed off; the last
layout with a whole sign-off, release_13, is in the table under Status, and
main's, release_14, has none yet. Every figure is from the chain
release_7 of commit 5fa7543 (runs/release_7.rst), its stages, its own
checks and its sign-off (`make signoff THREADS=14 SIGNOFF_ARGS=--record`,
whose figures runs/release_7.rst gives; `runs/signoff.csv` now holds
release_13's), unless the row names another run. `runs/table.rst` lists
every flow run.

| target | requirement | measured | run, commit |
|---|---|---|---|
| setup and hold at sign-off (extracted parasitics, 5% OCV, every mode and corner) | 0 ps or better | setup +7.1 ps at SS (func, `erx_data[155]`), +10.8 ps in capture; hold +2.7 ps at FF (capture), +3.6 ps in shift; PASS (72 of 72 items) | sign-off of release_7, 5fa7543 |
| setup at 1.0 GHz, SS, after placement (ideal clocks, estimated parasitics, 5% OCV, uncertainty) | WNS no worse than -50 ps at placement | +29.4 ps in func | place_17, release_7 |
| setup and hold after the clock tree (propagated clocks, estimated parasitics) | 0 ps or better | **setup -12.4 ps** at SS (TNS -80 ps), hold +5.0 ps at FF | cts_13, release_7 |
| setup and hold after global routing (parasitics of the global routes) | 0 ps or better | **setup -1.7 ps** at SS (TNS -2 ps, one clock gate enable), hold +18.0 ps in every mode | grt_10, release_7 |
| setup, hold and slew on the extraction of the routed database (the flow's timer) | 0 ps or better, no slew over | setup +4.9 ps at SS (-22.3 ps before the ECO stage's 118 swaps); hold +2.2 ps; no slew pin (4 before) | eco_8, release_7 |
| insertion delay, link_clk and emu_clk, controller included | at most 350 ps in func and capture | 319.6 / 307.6 ps (func), 348.0 / 335.6 ps (capture), extracted parasitics at SS | `scripts/clock_report.tcl`, release_7 |
| skew per domain | at most 80 ps | 34.3 ps link_clk, 37.9 ps emu_clk | `scripts/clock_report.tcl`, release_7 |
| cfg_clk against the mean link_clk arrival | within 50 ps | 10.0 ps | `scripts/clock_report.tcl`, release_7 |
| clock pin slew at TT | at most 60 ps | 36.1 ps, none over | `scripts/clock_report.tcl`, release_7 |
| SLVT share | at most 28% of cells | 10.0% (14,999 of 149,262) in the final database | `scripts/check_cells.tcl`, release_7 |
| starting utilization, aspect | 53%, 1.5 | **54.2%** with scan cells and taps (53.7% without taps; 68.6% routed), die 161.676 x 242.460 um, aspect 1.500; three mappings that met 53% lost 15.9 to 309.8 ps of setup at placement, the nearest -29.1 ps at global route (runs/start_util.rst) | `scripts/check_cells.tcl` fails, release_7; synth_1 to synth_6, place_18, grt_11 |
| die area | at most 39,200 um2 | 39,200 um2 (161.676 x 242.460 um); goals PASS | sign-off of release_7 |
| signals to M7, M8 and M9 for power | | signals on M2-M7 and clocks on M4-M7; supply pins on the M9 straps | flow settings |
| detailed route | no marker | 0 markers of the router (4,272 s) | route_8, release_7 |
| routing | no marker of the router's checker, no open or short | 0 markers, 0 of 150,553 signal nets open; PASS | sign-off of release_7 |
| DRC (kit deck, no class beyond a stock block's) | none | PASS on 85 of the die's 425 windows; 82,870 markers in 18 rules that stock blocks break too, not judged | sign-off of release_7 |
| LVS | every pin on its net | PASS (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off of release_7 |
| static IR drop | 3% per rail at SS | 2.25% VSS, 2.22% VDD | sign-off of release_7 |
| power | (reported) | 136.3 mW for the workload at SS: clock 22.9, registers 13.9, logic 17.5, macros 82.0 mW | sign-off of release_7 |
| slew | Liberty's and the SDC's limits | 0 pins over in every mode and corner; electrical PASS | sign-off of release_7 |
| ingress throughput | at most 8 link cycles per flit | 8.00 (8.00 on seeds 2 to 4 as well, runs/bench_seeds.rst) | sign-off of release_7 |
| egress throughput | at most 8 link cycles per flit | 8.00 | sign-off of release_7 |
| filter rate | one port operation per link cycle | 0.991 cycles per operation (0.990 to 0.995 on seeds 1 to 8, runs/filter_rate.rst) | sign-off of release_7 |
| snoop miss latency, uncontended | at most 24 link cycles | 17 | sign-off of release_7 |
| scan | 32 chains, none over 105% of the mean | 32 chains, mean 784.1, longest 822 against a limit of 823; shift through every chain of the final netlist passes | place_17; `scripts/scan_sim.sh`, release_7 |
| clock controllers | two full-width pulses per capture, no pulse under half a period | PASS at 1.0, 4.0 and 1.37 ns (RTL); on the final netlist with extracted delays, high pulses 0.501 to 0.505 ns and **low phase 0.487 ns** at SS between the two capture pulses, 13 ps short of half a period, judged now without allowance and listed in `signoff/pending` (runs/occ_pulses.rst) | `scripts/occ_sim.sh` and `scripts/occ_gate_sim.sh`, release_7 |
| control outputs after reset | never unknown | PASS, 16 outputs known 600 cycles after reset | `scripts/xcheck.sh`, release_7 |
| coverage | 90% of lines and branches | 98.4% of lines, 97.7% of branches | sign-off of release_7 |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20); survivors argued in runs/bench_seeds.rst and runs/filter_rate.rst | sign-off of release_7 |
| size | synthesised cells at most 1.5 times the setting of 100,000 | 119,949 from the flow's synthesis; 149,262 placed cells with taps and buffers in the final database | sign-off of release_7 |
| `make signoff` from a clean checkout | within six hours on this machine | 4 h 18 min (2 h 36 min to the final database) | release_7 |
| CI (`make test`) | about 20 minutes | 439 s in the hosted CI run of commit 30a32b2 (470 s for 7936afa), as the CI service reported it | CI |

Figures in bold miss their target. Figures before routing use parasitics
estimated from placement; the SRAM macros have a typical view only, so every
figure that involves them is an estimate.

## RTL freeze

The RTL was first frozen at commit 074d476, which builds the two recovery
rules of the message model. One batch of changes followed, each with its
reason (runs/rtl_batch_1.rst), and the RTL is frozen again at commit
db3d19c. The fourth row is a later change for placement timing, with the
ports unchanged cycle for cycle (85c921a), the fifth a fix of a fault found
by the bench (6d826b9), and the last a change for the filter rate, which
changes only when the filter issues its requests (the merge of the filter
change, 24a6bc0), where the RTL is now frozen:

| change | reason |
|---|---|
| the packer keeps its answer-to-request address compares in registers | setup -23.5 ps at sign-off on a path of 27 cells (signoff_1) |
| answer places return to the filter as a count, a cycle after the take | filter rate 1.006 cycles per operation, bubbles on `ans_room` (runs/throughput_2.rst) |
| recovery marks a line only while its DIRTY_EVICT waits ahead of the filter | recovery deadlock found by the message model (the design review, M8) |
| the packer's beat decision reads the flags of its sources' views through one-hot heads | placement -41.6 ps on the beat decision, behind the 134-bit selects of the response pointer (runs/rtl_txpath.rst) |
| an answer stripped of its data by an emulator reset carries attr zero, as the adapter's own RSP_I | the bench's reset_emu run at seed 34 (runs/bench_seeds.rst, runs/rtl_batch_2.rst) |
| the filter gives a request the port behind another request only when no snoop or response waits, and issues the held request beside the row write that wakes it | filter rate 1.011 cycles per operation, 153 port cycles of the window without a listed operation (runs/filter_rate.rst) |

The frozen outline is in the plan (Floorplan): a die of 161.676 x 242.460
um. From here on an RTL change needs a reason from a report, a review or a
failing test, and names it. Coverage runs in CI from the freeze on: 98.4% of
lines and 97.8% of branches on the new freeze (runs/rtl_batch_1.rst).

## Closure since the first sign-off

The whole sign-off of route_2 (signoff_1, commit 3637a47) left six classes
open. What was done about each:

- DRC: 73 V1.S.3 markers in signoff_1, each between a router via and a cut
  of the grid's rail vias, which had no M2 end-cap. The grid now draws M2
  15 nm past every rail via's end cuts (runs/pdn_1.rst), and the sign-off
  of route_3 found no marker beyond the classes of a stock block
  (runs/release_1.rst).
- IR drop: 4.47% VSS and 4.34% VDD in signoff_1. With M5 straps every
  2.7 um in place of 5.4 um, the sign-off of route_3 reads 2.02% on VSS and
  1.94% on VDD (runs/release_1.rst). Power by group is in runs/power_1.rst.
- Setup: -23.5 ps in signoff_1 on a packer path of 27 cells. The RTL path is
  now 12 cells deep (runs/rtl_batch_1.rst), and placement repairs to 30 ps
  above zero, the drift measured from placement to routing. The sign-off
  of route_3 reads +2.6 ps. On the RTL of the filter's issue rules
  (release_2) the worst path moved to the snoop responder's head select,
  -16.5 ps on the ECO stage's extraction (runs/release_2.rst).
- Hold: -77.8 ps in shift from the scan_in ports, which no stage repaired,
  and -4.0 and -0.2 ps at FF in capture and func, in signoff_1. The global
  route stage now repairs hold in each mode, and route_3 misses by 3.7 ps
  in shift and 1.0 ps in capture at FF on 12 endpoints; release_2 by 4.9,
  6.6 and 4.2 ps in func, capture and shift after the ECO stage's swaps.
- Slew and ports: 584 test enables of cloned clock gates over 320 ps, and 27
  ports without a buffer, in signoff_1. The clock stage now builds the
  scan_en distribution by location after cloning (worst test-enable slew
  847 to 72 ps after a global route) and buffers every input that meets
  logic (runs/cts_6.rst). route_3 has 46 slew misses on data pins and none
  on a test enable.
- Clocks: the controllers' registers now hang on a buffer at each clock pin,
  and the cfg_clk tree's worst clock slew at TT fell from 101.4 to 29.3 ps
  (runs/cts_6.rst); capture insertion is 341.2 ps estimated against 350.
  The clock checks pass on route_3.
- Port registers: 1,121 of 1,177 ports have their first register over
  31.1 um from the pin. Three ways of holding them beside their pins missed
  (runs/place_10.rst), so the flow places without that guide.
- The ECO stage ran out of memory beside the sign-off (runs/eco_1.rst). Run
  on release_1's routed database with the machine to itself, its router,
  given only the 381 nets that its buffers had changed, passed 43 GB a fifth
  into its first pass and was killed. The stage now swaps threshold voltage
  variants only, which leaves every wire in place (runs/eco_2.rst); in
  release_2 it made 39 swaps and took slew misses from 31 to 3.
- Size: the plan (Sizes) corrects the first estimate of 50,000 placed cells
  to the size of the RTL as built, 119,868 cells from synthesis at
  `HDR_QUEUE_DEPTH` 8, because the storage and pipeline registers of the
  filter, the packer and the queues alone come to about 24,000 flops. The
  specification's size check holds the synthesised count to 1.5 times its
  setting of 100,000 cells.
- Recovery after a link reset could deadlock with a host that completes a
  write-back only after its own snoop of the line (the design review, M8,
  found by the message model). The filter now marks a line only while its
  DIRTY_EVICT waits ahead of it, so no snoop waits for the table of marks.
  The model passes in every configuration, and the bench's reset_link run
  drives both hosts of the counterexample.
- The block is one level, so there is no hierarchy to time flat.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
sign-off: only its `SIGNOFF PASS` counts. It also uses OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Debian's `rumur` for the protocol
models, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, used in
place.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI check (also `.ci/run`; 42 minutes on 3 cores in runs/ci_1.rst; 1,377 s, or 23 minutes against an aim of 20, in the hosted CI run of commit c7f4642, 470 s in that of commit 7936afa and 439 s in that of commit 30a32b2, within the aim, as the CI service reported them), with the bench beside the flow and the cores split by `CORES`: lock, design, bench, mutants and coverage by `signoff`, the clock-controller and register simulations, the four-state reset check, the flow through global placement with its checks, `signoff --early` on that database and the floorplan check |
| `make model` | the Murphi models of the messages and of the filter pipeline (outside CI, about 9 minutes) |
| `make synth floorplan pdn global place cts grt route eco final` | the flow's stages, one database each in `build/flow/`, each redone when the content of its inputs changes; `final` also writes the GDS and the extracted parasitics |
| `make signoff` | every stage to GDS from a clean checkout, the own checks (`final-checks`, `clock-check`), the hand-off views and the whole sign-off; a release run is `make signoff THREADS=14 SIGNOFF_ARGS=--record`, which renews `runs/signoff.csv` |
| `make layout-png` | the picture above, from the placed database |
| `make layout-gds-png` | the picture of the routed metal, from the final GDS |
| `make final-checks` | own checks of `build/flow/6_final.odb`: the slvt share, aspect and starting utilization (`cells-check`), the scan shift through every chain (`scan-sim`), and the controllers' cells with SDF delays at SS and FF (`occ-gate-sim`); `FINAL=` names another database |
| `make views` | the hand-off views of the final database in `build/views/`: GDS, LEF, Liberty at SS and at FF, SPEF, Verilog, the SDC of each mode, and timing reports of each mode at SS and FF with a summary in `reports/` |

`build/` holds every generated file and is not part of the repository.

## Hand-off views

`make views` writes every view from the final database (`build/flow/6_final.odb`,
its GDS and the SPEF of each corner) into `build/views/`. Each Liberty view
and each timing report comes from an OpenROAD session with one corner
loaded, because with both loaded the fast view takes the slow corner's
delays. The views stop with an error when the SPEF of either corner is
missing.

| view | file | how it is made |
|---|---|---|
| layout | `csa.gds` | the final GDS of the flow (fill and every layer merged) |
| abstract | `csa.lef` | `write_abstract_lef` on the final database: the signal pins with their layers, the obstructions of each layer, and the supply pins as the grid draws them |
| netlist | `csa.v` | `write_verilog` on the final database |
| timing models | `csa_slow.lib`, `csa_fast.lib` | `write_timing_model` at SS and at FF, one corner a session, from the functional constraints without `set_driving_cell` |
| parasitics | `csa_slow.spef`, `csa_fast.spef` | the final stage's extraction at each corner |
| constraints | `csa_func.sdc`, `csa_shift.sdc`, `csa_capture.sdc` | `write_sdc` of each mode as the slow session resolves it on the built tree |
| timing reports | `reports/<mode>_<corner>.rpt`, `reports/summary.txt` | `scripts/views_reports.tcl` for func, shift and capture at SS and FF: worst setup and hold per path group, the port paths of each interface against their budgets, clock latency and skew, and the clock trees from `scripts/clock_report.tcl` |

The scripts are `scripts/views.sh`, `scripts/views_layout.tcl`,
`scripts/views_timing.tcl` and `scripts/views_reports.tcl` (runs/views_1.rst).
The latest views were made from release 1.2's final database (release_7,
commit 5fa7543, runs/release_7.rst) by `make signoff`, beside its
sign-off, with 3 threads; every view and report passed (`PASS views`), and
the summary of the timing reports is in the run record.
The views are build products and are not in the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the two macros, and the Murphi models |
| `model/` | the reference model used by the testbench's scoreboard |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | one SDC per mode |
| `flow/` | the flow's Tcl library and make rules |
| `scripts/` | own checks: controller (RTL and gate-level), register, four-state and scan simulations, floorplan, cell and clock reports, the hand-off views, and a count of a netlist's inverters by driver and load (`netlist_inverters.py`) |
| `tests/cases/` | test inputs of the own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and the records of runs that decided something |
| `doc/` | the specification, the plan and the review table |
