Run place_10: port registers kept beside their pins
===================================================

In place_9 the packer (``u_link_tx``) lay in the south-east, far from the
ltx pins on the west edge, and the emulator receiver (``u_emu_rx``) and the
egress header queues in the south-west, far from the erx pins on the east
edge. The egress path ran from the east edge to the south-west, back to the
south-east and then to the west edge. Of the 1,177 link, emulator and
register ports that reach a register, 1,126 had their first register more
than 31.1 um from the pin after global placement (the limit now in the plan,
Floorplan), with medians of 166 um for ltx, 144 um for erx, 107 um for lrx,
60 um for etx and 149 um for csr.

Fix
---

The registers at the fewest gates from each port are found from the netlist
at the start of global placement, by tracing from the pin through the
logic, and grouped by port name: lrx and ltx on the west edge, etx and erx
on the east, csr on the north. Each group is kept in a strip of regions along the
span of its pins, cut into pieces of at most 15 um, each piece holding the
registers of its own pins. The strips are 5.6 to 5.7 um deep on the west and
east edges and 4.0 um on the north, and are removed again after global
placement.
The packer and the receiver were not given regions of their own, since their
cells carry no unit name once flattened. The port registers drew them to
their edges. Macros and pins were not moved.

::

   place: 272 registers of lrx_* in 8 pieces 5.7 um deep from 125.2 to 240.4 um
   place: 273 registers of ltx_* in 8 pieces 5.7 um deep from 2.1 to 117.2 um
   place: 272 registers of etx_* in 8 pieces 5.6 um deep from 125.2 to 240.4 um
   place: 271 registers of erx_* in 8 pieces 5.6 um deep from 2.1 to 117.2 um
   place: 85 registers of csr_* in 3 pieces 4.0 um deep from 114.1 to 154.0 um

Each try ran ``make place THREADS=4`` on a copy of the place_9 chain's
1_synth.v, 2_floorplan.odb and 3_pdn.odb in its own folder, on a machine
shared with other jobs.

========  ============================================================  ==================================
try       regions                                                        outcome
========  ============================================================  ==================================
10a       one strip per group, 2.8 um deep                               global placement diverged at
                                                                         iteration 270 and kept iteration
                                                                         249, where the top level's
                                                                         overflow was still about 0.85;
                                                                         stopped in resize
10b       strips in 15 um pieces, 5.6 um deep, 1 um from the clock       placed
          controllers' regions, kept through the flow
10c       as 10b, global placement ``-timing_driven``                    database identical to 10b's;
                                                                         stopped after global placement
10d       as 10b, strips removed after global placement                  placed
========  ============================================================  ==================================

Global placement alone was tried on the way to 10b. One strip 5.6 um deep
per group converged and moved the packer to the south-west, but 635 ports
stayed over the limit: the placer lined up the registers by their logic, not
by their pins. Pieces 2.8 um deep diverged again. Pieces 5.6 um deep that
abutted the link_clk controller's region converged everywhere except in the
piece beside it, where the placer stopped::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The timing-driven option of 10c changed nothing: the log has no timing
message, and a run without regions ended on place_9's last iteration and
HPWL with it too. The resize stage's timing-driven pass does no work either
(``GPL-0156 ... Skipping incremental mode``).

Results
-------

With four threads one round of setup repair took 21 to 29 minutes, so the
flow's 20 minutes allowed one round, where place_9 had three at 12 threads.
The 10b and 10d databases were given two more rounds by a copy of the
repair script with a 60-minute budget (rows marked "3 rounds"), so that all
are compared after three rounds. The flow itself was not changed for this.

::

   repair_timing: setup wns -1177.6 to -50.8 ps, tns -570424 to -8145 ps in 1 rounds
   repair_timing: setup wns -50.8 to -0.9 ps, tns -8145 to -6 ps in 3 rounds

==================  =========  ==========  =======  =========  ========  =========  =======  ========
run                 setup WNS  setup TNS   failing  setup WNS  hold WNS  HPWL       hold     cells
                    func SS    func SS              capt. SS   FF        (um)       buffers
==================  =========  ==========  =======  =========  ========  =========  =======  ========
place_9             -1.0 ps    -8.2 ps     13       -1.0 ps    +10.0 ps  758,600    456      119,803
10b, 1 round        -50.8 ps   -7,737 ps   465      -50.8 ps   +10.0 ps  703,671    2,303    121,383
10b, 3 rounds       -0.0 ps    -0.0 ps     1        -0.0 ps    +10.0 ps  704,093             121,409
10d, 1 round        -50.8 ps   -8,145 ps   498      -50.8 ps   +9.9 ps   697,220    2,303    121,383
10d, 3 rounds       -0.9 ps    -5.6 ps     10       -0.9 ps    +10.0 ps  697,687             121,419
==================  =========  ==========  =======  =========  ========  =========  =======  ========

Slack comes from ``4_place_func_paths.txt`` and ``4_place_capture_paths.txt``
(place_9's rerun with the current report script), HPWL from the legalizer
(DPL-0022). The design area was 22,212 um2 in place_9 and 22,241 to
22,242 um2 in every 10 run, the SLVT share 6.5% against 6.9%. The placer's
own HPWL figure runs the other way (511,016 at the end of 10d's global
placement against 436,586 for place_9), while the sum that the legalizer
reports, taken on the two global placement databases, is 9.9% lower in 10d
(565,473 against 627,394 um).

======================  ==========  ==========
register centres (um)   place_9     10d
======================  ==========  ==========
u_link_tx               121, 53     47, 52
u_emu_rx                50, 41      147, 60
u_link_rx               79, 187     23, 189
u_emu_tx                140, 193    135, 186
======================  ==========  ==========

In 10d every judged port has its first register within 21.8 um after global
placement, and within 21.7 um after timing repair. After three rounds the 10
failing endpoints are ``u_link_tx.ans_store`` bits from ``ans_dec``, 27 cells
deep, the kind of path that also ends place_9. After one round (10b) the
misses were inside the packer (366 endpoints, from ``rsp_dec`` and
``ans_dec``), in the filter (52), on the ``lrx_crd`` registers (31, whose
counter loop now runs about 75 um from the pin to the link receiver's logic)
and in the emulator transmitter (16).

The input registers beside their pins need the hold delay that the long wires
gave them before: hold repair inserted 2,303 buffers against 456. With the
strips kept (10b), legalization also kept every other cell out of them, so
they held only taps besides the registers (2,762 um2 of strips, 428 um2 of
registers), and 1,950 hold buffers lay 5 to 10 um from the west and east
edges, just beyond the strips' inner edge. 10d frees the strips after global
placement: 1,610 hold buffers then lie within 5 um of those edges, and the
wire is 0.9% shorter, with slack within 1 ps of 10b's.

Floorplan check
---------------

The floorplan check now judges the distance from each link, emulator and
register port to its first register. It fails on place_9's global placement
database::

   check_floorplan: 87 csr ports have their first register over 31.1 um from the pin, worst csr_awaddr[3] at 164.0 um
   check_floorplan: 272 erx ports have their first register over 31.1 um from the pin, worst erx_data[1] at 236.3 um
   check_floorplan: 221 etx ports have their first register over 31.1 um from the pin, worst etx_data[4] at 95.4 um
   check_floorplan: 273 lrx ports have their first register over 31.1 um from the pin, worst lrx_data[105] at 155.2 um
   check_floorplan: 273 ltx ports have their first register over 31.1 um from the pin, worst ltx_data[13] at 233.7 um
   check_floorplan: 1177 ports judged for their first register, 1126 over 31.1 um, 20 reach no register
   check_floorplan: die 161.676 x 242.460 um, placed utilization 53.5%, 5 faults

and passes on 10b's and 10d's (exit 0)::

   check_floorplan: 1177 ports judged for their first register, 0 over 31.1 um, 20 reach no register
   check_floorplan: die 161.676 x 242.460 um, placed utilization 53.5%, 0 faults

On 10a's database it found 620 ports over the limit and the cfg_clk
multiplexer 11.8 um from its pin. The mode checks of 10d's global placement
(``make flow-check``) pass in shift and capture.

Not checked
-----------

The clock tree, global and detailed routing, IR drop and congestion were not
run on 10d. The 20-minute repair budget was not changed, so a chain run with
four threads on a loaded machine ends after one round at about -51 ps. The
placer's convergence with 39 regions is fragile: strips 2.8 um deep, and
pieces abutting a controller's region, both broke it, and a changed netlist
could do so again. Stages at 12 threads were not run. The README's picture
and its open item on the packer still show place_9.

Held registers in place of regions
----------------------------------

On the netlist of the new freeze (db3d19c) and the grid of runs/pdn_1.rst,
the same strips stopped global placement from converging. The main region's
overflow stayed between 0.86 and 0.90 from iteration 100 on, and at
iteration 240 the placer gave up::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   Divergence occured in 1 regions.
   [WARNING GPL-0999] Revert to iter:  228 overflow: 0.249 HPWL: 341101820

Detailed placement in the resize stage then searched for over 30 minutes
(``dpl::Opendp::diamondSearch``) and was stopped. The strips are no longer
regions. Each piece's registers are spread over the piece, ordered by their
pins, and held (FIRM) through global placement, then released. A held cell is
a blockage only where it stands, so the rest of the design can use the
strip's free area. Global placement then converged at 8 threads in 254 s::

   413 |   0.0986 |  5.317267e+05 |          |  6.53e-05 |

and the floorplan check finds every judged port's first register within the
limit (0 of 1,177 over 31.1 um, run flow4 on commit 2003f54).

Held registers and timing
-------------------------

The held registers met the distance, but timing did not survive them. The
placement stage of that database (run flow4, commit 2003f54, 10 threads)
started setup repair at -1,405 ps (30 ps margin included) and ended its two
rounds at -231 ps, where the same netlist placed without the guide ended at
-2 ps::

   repair_timing: setup wns -1405.1 to -231.2 ps, tns -635608 to -83214 ps in 2 rounds

A third form held the registers until the cells had spread (overflow 0.3)
and then let global placement go on with every cell free (run flow4b). It
converged at overflow 0.098, but the registers went back to their logic:
1,131 ports over 31.1 um. A plain ``-incremental`` second pass did nothing
(GPL-0156, all instances already placed).

Three forms have now missed, so the flow places without the guide
(FLOW_PORT_GUIDE = 0 in flow/flow.mk) and the distance stands in
signoff/pending as port_registers, which the floorplan check prints without
failing. The registers of these ports carry logic that lies deep in their
units (the credit counters of lrx_crd, for example), so the next attempt
should move the units, not only their port registers.

Placement of the new freeze without the guide (run flow4a, the flow of
commit f1b9bbe with FLOW_PORT_GUIDE = 0, 7 threads beside other jobs) spent
its 20 minutes of setup repair in two rounds and ended at -41.6 ps (166
endpoints), all but one in the packer, from ``u_link_tx.rsp_dec`` through 41
cells to ``wb_done_addr`` and ``line_addr``. The same path was at 0.0 ps in
place_9, which repaired to zero rather than to the new 30 ps margin::

   repair_timing: setup wns -965.6 to -41.6 ps, tns -415448 to -2429 ps in 2 rounds
   -41.6 41/28 link_clk u_link_tx.rsp_dec[1]$_SDFF_PP0_/QN u_link_tx.wb_done_addr[5]$_DFF_P_/D

The clock tree and the later stages have not run on it.
