Chain release_13: make signoff of commit a1a8b22
================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of
commit a1a8b22, started at 15:51 on 2026-12-25 in a build folder of its
own; the extraction, the ECO stage and everything after them ran on later
commits of the flow (58a11fe, fc6e842), as below. Its RTL has every repair of main, the request tracker's remembered
stamps among them (runs/tracker_stamps.rst); the flow and constraints are
those of release_12 (runs/release_12.rst), in the frozen outline of
163.512 x 245.160 um. Later commits of main change the testbench,
documents and records, none of the stages' inputs.

Stages
------

==================  ==========  ===========================================================
stage               time        result
==================  ==========  ===========================================================
synthesis           385 s       137,379 cells, SLVT 5.5%
floorplan           161 s       59.7% with scan-ready cells and taps
global placement    140 s       32 chains, longest 935 (limit 942), overflow 0.0999
resize              966 s       66 nets on trees of 5,900 buffers
placement           1,001 s     setup -495.2 to +29.3 ps in 3 rounds, hold +9.5 ps, 65.0%
clock tree          1,232 s     setup -302.3 ps after the tree, +24.4 ps after repair;
                                hold +4.1 ps after 2,860 buffers
global route        4,300 s     setup +15.0 ps (TNS 0), hold +18.0 ps, shift hold +18.0 ps,
                                capture hold +18.0 ps, 0 slew pins, 75.9%
detailed route      9,667 s     0 markers after 8 passes (45,477 after the first),
                                0 antenna violations
extraction          164 s       commit 58a11fe (165 s in the first run, before it)
ECO stage           2,095 s     commit fc6e842: 158 swaps, setup -22.0 to +3.2 ps, hold -8.6 to
                                +2.0 ps, slew pins 12 to 0; capture hold +10.3 ps,
                                shift hold +1.1 to +4.7 ps
final               114 s       315,383 fill cells
extraction          222 s       parasitics of the final database
==================  ==========  ===========================================================

The clock stage balanced the link_clk taps at 316.5 to 334.4 ps and the
emu_clk taps at 294.3 to 311.0 ps. One link_clk tap,
``link_clk_tree_0_0_0_1``, stood 5.6 ps behind the next in the first round
and set the aim for every other, which took 1,295 delay buffers in two
rounds. The project's clock report on the stage's database, with
parasitics estimated from placement::

  PASS func link_clk insertion 322.5 ps (limit 350 ps)
  PASS func emu_clk insertion 292.9 ps (limit 350 ps)
  FAIL capture link_clk insertion 351.1 ps (limit 350 ps)
  PASS capture emu_clk insertion 321.0 ps (limit 350 ps)
  PASS capture link_clk skew 37.9 ps (limit 80 ps)
  PASS capture emu_clk skew 29.4 ps (limit 80 ps)
  PASS func clock pin slew at TT, 0 pins over, 28.5 ps (limit 60 ps)
  PASS func cfg_clk mean against link_clk mean 7.2 ps (limit 50 ps)

Capture insertion on link_clk is over the limit already on this estimate,
and release_11's sign-off read 8.3 ps more than it; the routed database
decides the figure, and the clock stage is not changed in this chain.

Global route
------------

Global route met setup and hold on its own estimate in all three modes.
Its hold repairs, on placement estimates inside an incremental route and
then on the global routes' estimate::

  func      21,653 endpoints, 16,642 buffers; then 325 endpoints, 329 buffers
  shift     554 endpoints from -52.5 ps, 1,198 buffers; then 7, 8 buffers
  capture   none
  last      10 endpoints, 11 buffers; 2, 2 buffers

The second functional repair started from a few picoseconds short of the
margin, as in release_11, and not from a late clock as in release_12. The
last setup repair ran from -27.8 ps in capture mode (measured before it)
to +15.0 ps in func. The stage's one congestion report line is an overflow
of one track on one gcell.

The late branch
---------------

Arrivals on the clock stage's database at SS, with parasitics estimated
from placement, show the H-tree balanced down to its third level: the
inputs of ``link_clk_tree_0_0_0``, ``_0_0_1`` and ``_0_1_0`` arrive at
221.2, 220.3 and 216.6 ps. The lateness comes below it.
``link_clk_tree_0_0_0_buffer`` (BUFx16f, 8 loads spread over about 26 x
38 um in the south-west corner) takes 34.0 ps where ``_0_0_1`` takes
25.0 ps, and its tap ``link_clk_tree_0_0_0_1_buffer`` (BUFx24, 15 loads)
takes 37.5 ps, so that tap leaves at 304.5 ps against 301.4 ps for
``_0_0_1_1`` and 297.3 ps for ``_0_1_0_0``. The padding then aimed every
other tap at it. A trial of the clock stage on this placement gave a
BUFx24 to the branch point of every tap more than 25 ps over the median
(``link_clk_tree_0_0_0`` and ``_0_0_1``); its first round read the latest
tap at 336.7 ps, 2.3 ps later, since the larger input loads the wire ahead
of it, and it was stopped there and not kept. Another way to drive that
branch, or an aim below a lone latest tap, is left for a later chain.

Detailed route and the ECO stage
--------------------------------

Detailed route ended clean in 2 h 41 min, its passes reading 45,477,
6,380, 4,703, 80, 15, 14, 14 and 0 violations, against 43,328 to 0 in
release_11 (9,887 s). Its peak memory was about 41 GB of the machine's
47 GB.

The ECO stage's first run read 862 warnings from its extraction, each a
node of one of three nets taken for a pin of an instance of the same name::

  [WARNING STA-1652] build/flow/5_3_eco_start.spef line 384446, pin _239309__copy_0:14 not found.

The clock stage names each copy of a split cfg_clk gate and its output net
alike (``_239309__copy_0``, ``_239310__copy_1``, ``_239311__copy_2``), so
those three clock nets lost part of their parasitics, and a Verilog
netlist cannot declare both. The first run's functional swaps read setup
-8.0 ps, hold +2.0 ps and no slew violation on that extraction; it was
stopped there. Commit 58a11fe renames such nets in the extraction's
session and in the ECO stage before anything is read or written, which
leaves the routed database and every stage before it unchanged, and the
chain went on from the extraction at 21:02 on that commit. The clock
stage still gives the names; a later chain can name the nets apart there.

On the renamed extraction the stage read no STA-1652 warning and came to
the same functional figures: 5 slew, 61 setup and 89 hold swaps, setup
-8.0 ps, hold +2.0 ps, no slew violation. Capture needed no hold swap
(hold +10.3 ps, setup -8.0 ps) and shift one (hold +1.1 to +4.7 ps)::

  eco: 156 threshold voltage swaps (5 for slew, 61 and 0 for setup in func and capture, 89, 0 and 1 for hold in func, capture and shift), no net routed again

On the same extraction before any swap, setup at SS is -22.0 ps, worst on
the snoop filter's F1 register::

  u_snoop_filter.request_issue[1]/QN   385.6   select tree of 5 buffers, 4 slew buffers
  _223149_/Y (OA21x2_ASAP7_75t_SL)    1211.1   21.5 fF, 125.7 ps of slew
  u_snoop_filter.f1_op[112]/D         1243.6   32.5 ps of wire, slack -22.0 ps

Six endpoints miss, five of them ``f1_op`` bits (-22.0 to -1.9 ps) and
``u_emu_rx.beat_data[20]`` (-0.8 ps). The global routes' estimate had
these paths above the 15 ps margin, so the detailed routes of their last
nets came out longer than estimated. Threshold voltage swaps take the
last stage no further, since the cell is already SLVT, and a buffer on
that net needs a routed ECO, which the stage does not do (runs/eco_2.rst).

The clock leaf step
-------------------

After the swaps one endpoint missed, ``u_snoop_filter.f1_op[100]`` at
-8.0 ps, from ``u_snoop_filter.model_rd`` through the select tree to the
same kind of last net (20.2 fF, 90.5 ps of slew at the OA21x2). Its launch
clock arrives at 312.5 ps and its capture clock at 275.1 ps at SS (after
reconvergence pessimism), the capture leaf ``link_clk_tree_0_0_0_2`` being
the late branch's early neighbour. A timing session on the ECO database
(the start's extraction, both corners, each mode read afresh) swapped that
leaf, ``link_clk_tree_0_0_0_2_part_0_leaf_9_buffer`` (BUFx6f, SLVT, nine
filter registers), to the slower variants:

==========  ==================  =================  ==============================
leaf        capture clock, SS   f1_op[100] setup   worst hold at the leaf's nine
                                                   registers' pins, func / capture / shift
==========  ==================  =================  ==============================
SLVT        320.5 ps            -8.0 ps            18.2 / 18.2 / 18.2 ps
LVT         325.9 ps            -3.1 ps            20.2 ps (func)
RVT         334.7 ps            +5.0 ps            22.4 / 22.4 / 22.4 ps
==========  ==================  =================  ==============================

With RVT the worst setup slack in func and capture is +3.2 ps (on
``u_link_tx.rsp_store[0][100]``), and the paths that the nine registers
launch keep at least 649.8 ps. The three libraries draw the buffer with
the same outline and pins, so the clock wires stay as routed.

Commit fc6e842 makes this a step of the ECO stage: after the functional
setup swaps, each endpoint still short of 3 ps has the buffer that drives
its register's clock pin slowed one threshold voltage step at a time,
where that buffer feeds register clock pins only; a step is kept where
the endpoint's slack rises, the worst slack does not fall, and every
register on the leaf keeps 10 ps of hold at its pins and 3 ps of setup on
the paths it launches. The chain went on from the extraction on that
commit at 22:46, and the stage took the same leaf through both steps::

  eco: clock leaf link_clk_tree_0_0_0_2_part_0_leaf_9_buffer BUFx6f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_L, setup -1108.2 ps
  eco: clock leaf link_clk_tree_0_0_0_2_part_0_leaf_9_buffer BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R, setup -1108.2 ps
  eco: func, 5 slew, 61 setup, 2 clock leaf and 89 hold swaps, setup 3.2 ps, hold 2.0 ps, slew violations 0
  eco: capture, 0 hold swaps, hold 10.3 ps, setup 3.2 ps
  eco: shift, 1 hold swaps, hold 1.1 to 4.7 ps
  eco: 158 threshold voltage swaps (5 for slew, 61 and 0 for setup in func and capture, 2 of clock leaves for setup in func, 89, 0 and 1 for hold in func, capture and shift), no net routed again
  eco: setup wns -22.0 to 3.2 ps, hold wns -8.6 to 2.0 ps, slew violations 12 to 0

The worst slack printed with each leaf step, -1108.2 ps, is what the
timer returned inside the step; the mode's next reading, after the hold
swaps, and the stage's readings with each mode read afresh and on its own
extraction give +3.2 ps, the same as the timing session. A copy of the stage run to
the end of the step with more prints (fc6e842's script, build folder
of its own) shows that the timer's ``worst_slack -max`` already read
-1108.2 ps before the step, right after the functional setup swaps, while
``report_checks`` in the same session read -8.03 ps on
``u_snoop_filter.f1_op[100]`` as its worst endpoint. The worst slack that
the timer keeps is thus wrong after the stage's cell swaps until a later
search, and the step's guard on it did not act in this run; the endpoint
guard and the hold guard read pins' slacks, whose values inside the step
were not checked against a full search. The leaf and steps kept are those
that the timing session had chosen and measured with each mode read
afresh, and the stage's closing figures, read after the constraints are
read again, agree with the sign-off. The stage took 2,095 s.

Final database and own checks
-----------------------------

The final stage placed 315,383 fill cells (114 s) and the extraction of
the final database took 222 s. ``make signoff`` then runs the sign-off and
the own checks side by side; its make holds two job slots and the own
checks' make took both, so the sign-off had not started after two
minutes. The make was stopped and the two were started by hand at 23:30,
from the same checkout: ``signoff run signoff/csa.toml -j 12 --record``
and ``make -k own-checks THREADS=3``. The own checks on the final
database:

==================  =====================================================
check               result
==================  =====================================================
csr_sim, occ_sim    pass
xcheck              pass
cells               starting utilization 59.7% (pending row), SLVT 10.2%
                    (17,357 of 169,922), 75.9% placed without fill
scan_shift_sim      32 chains pass
occ_gate_sim        13 ps short at SS, 5 ps at FF (pending row occ_pulses)
clock report        1 miss: capture insertion of link_clk 355.1 ps
views               written
==================  =====================================================

The clock report at SS on the extraction::

  func link_clk: insertion 275.5 min, 296.1 mean, 326.6 max, skew 51.1 ps
  func emu_clk:  insertion 251.4 min, 274.9 mean, 293.6 max, skew 42.2 ps
  func cfg_clk:  insertion 297.0 min, 303.7 mean, 308.1 max, skew 11.0 ps
  capture link_clk: 304.0 min, 324.5 mean, 355.1 max (u_snoop_filter.slot_hdr[1773])
  capture emu_clk:  279.4 min, 303.0 mean, 321.6 max
  clock pins at TT: 0 over 60 ps, worst 29.5 ps

The latest link_clk pin is not on the leaf that the ECO stage slowed;
capture insertion is over by 5.1 ps where the clock stage's estimate read
351.1 ps.

Interface timing for the integration notes, from the reports of ``make
views`` at SS and FF and of ``scripts/views_reports.tcl`` run by hand at
TT (``FLOW_CORNERS=typical``, the final extraction, corner role typical)
in func and capture:

=========  ======  ==========================  ==========================
mode       corner  worst west output hold      worst east output hold
=========  ======  ==========================  ==========================
func       TT      +65.9 ps (lrx_crd[7])       +36.0 ps (erx_crd[1])
func       FF      +37.2 ps (lrx_crd[7])       +19.2 ps (etx_data[168])
capture    TT      +86.2 ps (lrx_crd[7])       +57.5 ps (erx_crd[1])
capture    FF      +54.8 ps (lrx_crd[7])       +36.6 ps (etx_data[168])
=========  ======  ==========================  ==========================

Mean register arrivals (func link_clk, emu_clk; capture link_clk,
emu_clk) are 296.0, 274.7, 324.4 and 302.7 ps at SS, 231.8, 217.8, 252.9
and 238.6 ps at TT, and 197.8, 187.6, 214.9 and 204.5 ps at FF: ratios of
0.780 to 0.793 at TT and 0.662 to 0.683 at FF, below the bounds of 0.81
and 0.70 that the constraints take. The worst scan_en path in capture
runs through the gates' own scan_en tree to a clock gate copy's test
enable (``_239440__clone_10/SE``) in 687.5 ps at SS, slack +279.0 ps
against the 1.0 ns bound.

Sign-off
--------

``signoff run signoff/csa.toml -j 12 --record`` on the checkout of
fc6e842, 23:30 to 01:58 (routing 8,756 s, the longest check)::

  SIGNOFF FAIL csa (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. Worst slacks of its timing
reports, one corner a session:

=======  ======  ==========  ==========
mode     corner  setup (ps)  hold (ps)
=======  ======  ==========  ==========
func     SS      +3.2        +19.0
func     TT      +123.5      +17.7
func     FF      +177.5      +10.3
capture  SS      +3.2        +19.0
capture  FF      +192.2      +10.1
shift    SS      +344.3      +19.0
shift    TT      +381.0      +12.6
shift    FF      +402.8      +4.3
=======  ======  ==========  ==========

Other figures: IR drop 1.54% on VSS and 1.87% on VDD; 142.8 mW for the
workload at SS (clock 26.7, registers 15.4, logic 18.7, macros 82.0 mW,
leakage 5.0 mW); die 40,087 um2 against the goal of 40,120 um2; bench
8 and 8 cycles per flit, 0.995 cycles per filter operation, 17 cycles of
snoop miss latency; DRC on 85 of 425 windows with 90,609 markers in the
20 rules that stock blocks break too; gate-level simulation of the 12
runs from four starts each on both netlists passes (48 and 48 runs).

The rtl check
-------------

rtl compares the final netlist with the RTL register by register::

  FAIL  rtl          4 of 6 items passed, 2381 s
    fail registers: 8691 of 29006 registers' next states differ from the RTL: isnp_wr_valid, snp_credit, u_link_tx.req_wr, u_snoop_filter.f3_tracked, u_snoop_filter.rqo_back and 8686 more
    fail macros: 170 of 1318 macro inputs differ from the RTL: u_snoop_filter.u_ram_low.u_macro/addr_in[0], ...
    note: 489 registers of the RTL have no partner: u_snoop_filter.u_responder.free_list[0][2], ...
    note: 193 registers of the final netlist have no partner: _239577_, _239578_, ans_credit[0], ans_credit[1], elb_rd_en[0] and 188 more

The check's list of points names six registers that differ (the five
above and ``u_snoop_filter.turn``), 12 undecided (the ``line_owed`` counts
of both unpackers, as in release_11) and 8,685 unmatched. The equivalence
check of the final netlist with the synthesis netlist passes, so the
difference lies between the RTL and the synthesis netlist. Of the 489
RTL registers without a partner, 298 have no register of their name in
the netlist: the snoop filter's copies of one F3 message field
(``fill_line``, ``insert_line``, ``write_set``, ``insert_set`` and
``write_tag`` are loaded from the same header bits in the same cycle), the
responder's held line, upper halves of ``go_wb_addr`` and ``rqo_msg``, the
packer's and the filter's own copies of the synchronized resets, the top
bits of Gray counts, and constant bits (``snp_credit[1]``, the queue field
of the packer's response tags). The other 191 have a register of the same
name in the netlist that the check did not pair.

Two runs of ``signoff run --only rtl``, each with its own ``--out``:

- On release_11's database and checkout (commit 848492d), the check fails
  on 6 registers, all behind the packer's constant tag bits, with the note
  that every difference comes through the 8 RTL registers without a
  partner. Release 1.2's sign-off passed the check.
- On release_13's database, with the 298 registers listed under
  ``[[retimed]]`` (a scratch copy of the configuration, not committed),
  every figure stayed the same, and the check named the reset
  controller's hold copies as differences that no listed register
  reaches: ``emu_queue_rst``, ``u_egress_lines.wr_hold``,
  ``u_emu_rx.xrst``, ``u_emu_tx.xrst``, ``u_ereq_queue.wr_hold`` and 11
  more.

The synthesis log extracts the same two state machines as in release_11
(the filter's ``turn``, three codes, and the reset controller's
``emu_state``, four codes). The cause of the failure was not found, and
the layout is not signed off. A next layout should keep the registers
that synthesis now merges or drops under their own names, which the
check's notes advise, and the unproved reset copies have to be explained
first. The cause was found later on main's synthesis alone: the queue field
of the packer's response tags, tied high by synthesis (Runs rtl_1 to
rtl_8).

The miss is listed in ``signoff/pending`` (rows ``csa:rtl:registers`` and
``csa:rtl:macros``). ``signoff run --only rtl`` on release_13's database
with those rows, on a checkout of main that holds them, read the same
figures and printed the check as open::

  OPEN  rtl          4 of 6 items passed, 856 s
