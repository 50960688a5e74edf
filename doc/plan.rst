Plan of the coherent-link speed adapter
=======================================

The coherent-link speed adapter ``csa`` is one port of the host-link interface
chip of an emulation system. It terminates a symmetric coherence link of
256-byte flits on its west edge and feeds the emulator transport on its east
edge, behind which a device model runs far slower than the link and often
stalls. The model caches lines of host memory, so the adapter keeps a snoop
filter of those lines, answers host snoops that miss it or hit a clean line,
and forwards the others to the model. The block is hardened as one flat level,
``csa``, on ASAP7 at 1.0 GHz, with eight ``fakeregfile_128x64`` line-buffer
macros and two ``fakeram_256x64`` snoop-filter macros.

What is seen at the ports and registers is specified in the interface
document. This plan gives the structure, clocking, floorplan and budgets.

Data flow
---------

A beat carries two 16-byte slots, and a flit is eight beats on the link. A
slot holds a request, snoop or response header, or a quarter of a 64-byte
line. Both edges move one beat per cycle.

============== ============================================================
Path           Route
============== ============================================================
ingress        lrx port registers, unpacker; requests and responses into
               their header queues, snoops into the snoop filter, data into
               the ingress line buffer; emulator transmitter, etx port
               registers
egress         erx port registers, emulator receiver; header queues per
               channel and the egress line buffer; model requests and snoop
               responses through the snoop filter; packer, ltx port
               registers
snoop filter   host snoops, model requests, evictions and snoop responses
               are looked up or updated, one port operation per link cycle;
               misses and clean hits are answered into the packer directly
============== ============================================================

Physical addresses have 44 bits. The filter's set index is address bits 13:6
and its tag bits 43:14.

Units
-----

=================== ============ ============================================================
Module              Clock        Contents
=================== ============ ============================================================
csa_link_rx         link         lrx port registers, slot decode, header routing, line-buffer
                                 writes, credit return on lrx_crd
csa_link_tx         link         packer: slot arbiter over snoop answers, responses and
                                 requests, line-buffer reads, flits, ltx port registers
csa_hdr_queue (6)   link, emu    asynchronous header FIFO per channel and direction, two
                                 lanes written and read in turn, each with its own Gray
                                 pointers; depth ``HDR_QUEUE_DEPTH``
csa_line_buffer (2) link, emu    64 lines of 64 bytes in four ``fakeregfile_128x64``; line
                                 allocator in the writing domain; freed indices return
                                 through an asynchronous FIFO of indices
csa_snoop_filter    link         256 sets of four ways in two ``fakeram_256x64``; pipeline
                                 F0 to F3; input queue; request tracker; back-invalidation
csa_snoop_responder link         16 entries for forwarded snoops and one for the
                                 back-invalidation, a timer each
csa_emu_tx          emu          arbiter over the ingress queues by emulator credits,
                                 line-buffer reads, etx port registers
csa_emu_rx          emu          erx port registers, slot decode into egress queues and line
                                 buffer, credit return on erx_crd
csa_csr             cfg, link    AXI4-Lite registers, status capture and counters
csa_occ (2)         link, emu    at-speed clock controllers
csa_clock_mux       cfg, test    test_clk multiplexer for cfg_clk
csa_reset_ctrl      link, emu    crossing-reset handshake between the fast domains
wrappers                         ``csa_rf_128x64``, ``csa_sram_256x64``, ``csa_clock_gate``,
                                 ``csa_sync``, ``csa_reset_sync``
=================== ============ ============================================================

Every macro, clock gate and synchronizer is instantiated through a wrapper.
A header that carries data enters its queue only after its fourth data slot
has been written to the line buffer, with the index of its line.

Snoop filter
------------

Each way holds a 30-bit tag and a 2-bit state (I, S, O or L), so a set of four
ways fills a 128-bit row across the two macros. The macros have no write mask,
so an update writes the whole row, built from the row that its own lookup read.

======= ==================================================================
Stage   Work
======= ==================================================================
F0      arbitrate between a row write and the waiting operations; drive
        the macro address
F1      macro read, registered in flops at the macro pins
F2      four-way tag compare and hit select, registered
F3      decide, build the answer and the new row
======= ==================================================================

A row write takes the next F0 slot after its F3, ahead of new lookups. A
lookup of a set that has an update in flight takes the newer row from a bypass
that covers every stage, so back-to-back operations on one set need no
bubble. A host snoop that misses is answered about 16 link cycles after its
flit's first beat: 8 cycles to receive the flit, one for the port register,
one to decode, four for F0 to F3, and two to place the answer in an outgoing
slot and register it at ltx.

A model request that cannot complete in F3 becomes the held request, and the
younger requests in F0 to F2 are squashed and issued again after it. F0
therefore gives a request the port while another request is in F1 to F3 only
when no snoop or response waits, so a squash never takes a cycle that another
operation could have used. The held request is woken by the event that may
free it. When that event is a row write of its own set, such as the write
that frees the victim of its back-invalidation, the request is issued beside
that write without a macro read, and its F1 register takes the written row
instead of the macro output. A request that allocates after a
back-invalidation therefore spends three port cycles instead of four. The
interface specification (Throughput and latency) credits it with two, so each
back-invalidation still costs the filter rate one cycle, as does each lookup
of a request held for a forwarded snoop of its line.

The host's snoop credits count the filter's input queue and the free
responder entries (16 in all), so a forwarded snoop always finds an entry and
misses keep being answered while the model is stalled.

An operation that may give an answer reserves one of the packer's eight
answer places at F0, and F3 gives back a reservation that it does not use.
In the cycle after the packer places answers in outgoing slots, it returns
that many places to the filter, up to two. A place reserved at F0 is free
for F0 again six cycles later when its answer leaves at once, which leaves
the packer two cycles of slack before the filter has to wait.

Protocol decisions
------------------

The message rules were checked with two Murphi models, run by
``make -C models model`` outside CI. The message model holds the host, the
adapter's link-side tables and queues and the device model; the pipeline
model holds the filter pipeline cycle by cycle. ``make -C models findings``
replays each counterexample that led to a rule below, with that rule switched
off, and fails if it is no longer found.

* A model request or eviction for a line with a forwarded snoop outstanding
  waits until the response to that snoop has passed the filter. Without the
  rule for evictions, a response with data meets a line already in L.
* A snoop, BI_INV or FLUSH reaches the model only after every response that
  the adapter received on lrx before it.
* A snoop response can overtake the model's own DIRTY_EVICT of its line, and
  without data the host would read stale memory. The model answers a snoop of
  a line that it is writing back with RSP_I and the data, and the adapter
  sends the DIRTY_EVICT that then finds its line I as CLEAN_EVICT, so the
  data is never written twice. Ordering responses behind requests instead
  deadlocks against the held request. Because evictions wait for the
  forwarded snoop's response, the eviction cannot reach the filter first.
  The BI_ACK carries the data in the same way, and only the first answer
  after the DIRTY_EVICT carries it, or a host write between two answers is
  lost. In recovery the cleared table cannot tell whether an answer carried
  the data, so a line is marked while its DIRTY_EVICT still waits ahead of
  the filter, the mark is freed when that DIRTY_EVICT passes, and a recovery
  write-back keeps its way L until its GO_WB. A write-back that ltx took
  whole before a link reset holds its line in the same way, because the
  model still gives the line's data to its next answer, and so does a BI_ACK
  whose back-invalidation the reset took, so that a later answer cannot leave
  ahead of its data. No snoop waits for the table of marks, so
  snoop answers never wait on request credits.
* A snoop response never changes a way in L, and a snoop of a line whose
  BI_ACK is still awaited is forwarded behind the BI_INV.
* The packer keeps one place for the back-invalidation's write-back, so that
  a BI_ACK never waits for a request credit, and the held request takes
  exactly its victim's way.
* A row write is built from the newest row of its set. F3's new row is
  bypassed into the F1, F2 and F3 registers of the operations behind it that
  index the same set, and the hit vector entering F3 is patched from the way
  that F3 allocated, so the four-way compare stays in F2.
* A request that waits in F3 or becomes the held request squashes the younger
  requests in F0 to F2, which are issued again in order. The held request may
  be issued beside a row write of its own set, and then takes that row.
* A link reset loses no message that erx took. An egress queue entry is
  released only once ltx has taken its message whole, or the filter has
  consumed it, and after a link reset the filter takes every entry not
  released again, in order, and in recovery. The packer reports each beat
  that ltx takes, with the queue places of the messages that end in it.
  Such an entry is marked done in that cycle and released in the next one
  from its done flag, because ltx_ready arrives late in the cycle and the
  release moves the read, take and Gray pointers. The rewind after a link
  reset lasts three cycles or more. Its last done event comes in its second
  cycle, from a FLUSH_ACK that was in the filter's F3 at the reset edge,
  since ltx takes no beat from that edge on. Every entry marked done is
  therefore released before the rewind ends.
  Entries released out of order (a FLUSH_ACK consumed, a back-invalidation's
  write-back sent ahead of older answers) are marked done and passed over when
  taken again. An emulator reset restarts the queues. Its handshake waits
  until ltx has taken every placed beat that names a queue place, and the
  answers that still wait in the packer lose their places, so no message
  from before the reset marks an entry of the restarted queues.
  A write-back whose data an answer carried to the host is
  marked as given, and passes again as CLEAN_EVICT. So is a DIRTY_EVICT that
  still waits ahead of the filter when a model answer with the line's data
  passes it, by the queue place that the filter's compare in F1 finds. The
  table and the marks that show this until then are cleared by the link
  reset. Reads that ltx took whole stay in the request tracker and are
  placed in the table again by the filter, in an order that is free among
  themselves and against the requests taken again, so that their grants
  find their lines tracked. A placement does not wait for a forwarded snoop
  of its line. Such a snoop is forwarded as one of a tracked line, and its
  response leaves the way as it is, so a host that
  keeps snooping the line holds back neither the placement nor the model's
  requests behind it. Only the FLUSH_ACK of the last link reset's FLUSH ends
  recovery. A FLUSH sent before that reset is still delivered and answered,
  possibly before the reset's own FLUSH, which waits for the host responses,
  has been written. The filter therefore fixes at the reset the count of
  FLUSH_ACKs that ends recovery.

The models are cut to fit five minutes each. The message model has two lines
in one set of one or two ways, two snoop credits, one or two host accesses
and queues of one or two entries. It leaves out host requests to the model's
memory, the model's responses to host requests, the emulator reset (the
model's data is lost by definition) and credit counts beyond the queues'
capacities, which the testbench checks. A link reset is taken only where no
message is on its way, so the replay of egress messages after a link reset
and the tracker entries kept across it are checked by the testbench alone. The pipeline model has two lines and abstract
operations with arbitrary arrival; a victim in a set of more than one way is
only in the message model.

Clocks, resets and modes
------------------------

========== ============== ========= ==================================================
Clock      Pin            Period    Domain
========== ============== ========= ==================================================
link_clk   west, middle   1.0 ns    unpacker, packer, filter, responder, link side of
                                    the queues and line buffers
emu_clk    east, middle   1.0 ns    emulator transmitter and receiver, emulator side
                          (timed)   of the queues and line buffers; 1 to 4 ns in use
cfg_clk    north          2.0 ns    registers; link_clk divided by two in the same
                                    PLL, rising edges aligned
test_clk   south          10 ns     every register in shift mode, the register block
                                    in capture mode
========== ============== ========= ==================================================

Paths between cfg_clk and link_clk are timed as synchronous, and the cfg_clk
tree is balanced to the mean link_clk arrival within 50 ps. Crossings between
link_clk and emu_clk, and between cfg_clk and emu_clk, are asynchronous in
every mode, because emu_clk comes from another source at any frequency from
250 MHz to 1.0 GHz. They use Gray-coded pointers and static configuration
through two-stage synchronizers, and FIFO words qualified by them, each
bounded by a 1.0 ns maximum delay without clock latency and with the hold
check removed.

========== =============================== =========================================
Mode       Case analysis                   Clocks that pulse
========== =============================== =========================================
func       test_mode = 0, scan_en = 0      link_clk, emu_clk, cfg_clk
shift      test_mode = 1, scan_en = 1      test_clk through every controller
capture    test_mode = 1, scan_en = 0      one launch and one capture pulse of
                                           link_clk and emu_clk; test_clk held low
========== =============================== =========================================

The capture constraints hold scan_en low only at the controllers' test
multiplexers. Elsewhere they time it as the input whose fall ends the shift,
because every scan flop and functional clock gate must have left its test
input before the launch pulse, which comes three fast periods after the first
edge that takes the fall. Its trees to every SE pin are bounded at 1.0 ns
without clock latency, and have no hold check.

Each ``csa_occ`` selects the functional clock, test_clk or the functional
clock behind its own clock gate. The functional clock passes through one
multiplexer only, selected by test_mode. The gate's enable is a two-cycle pulse
that starts after the fall of scan_en has been synchronized into the fast
clock. The controller's own gate has its test enable tied low, so it passes
exactly two pulses in every mode, and each multiplexer select changes only
while both of its inputs are low. The controller's registers run on the raw
functional clock and are not scanned.

Each domain has its own asynchronous active-low reset pin, released through
``csa_reset_sync`` and registered again in each unit. Every other register has
a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
The valid and ready flops of each port take the synchronizer's output as an
asynchronous clear and stay outside the scan chains, so no port accepts a
transfer from the edge at which its reset is asserted. ``csa_reset_ctrl``
holds every structure that crosses between the fast domains in reset while
the emulator domain is in reset, as at power-up, and releases both sides only
after each has seen the other. A link reset alone clears none of them. The
link side then only holds its own side of each while its reset lasts, so the
ingress queues still deliver to the model, and the egress queues keep every
entry that ltx has not taken whole, which the filter takes again after the
reset. What a reset of each domain alone does is given in the interface
document.

Test
----

Scan uses 32 chains, each in one domain (link, emu or cfg), with no chain
longer than 105% of the mean chain length. Flops are swapped to ``SDFH`` scan
flops by a script after floorplan and stitched by location after global
placement, since the platform's scan replacement fails on ASAP7. No chain ends
on a synchronizer's first stage. Functional clock gates take scan_en on their
test enable; the controllers' own gates do not.

Floorplan
---------

The macros take 8 x 8.36 x 33.6 um plus 2 x 16.72 x 42 um, or 3,652 um2. The
plan's first estimate of about 7,500 um2 of standard cells gave a core of
about 118 x 177 um. The RTL as built needs more: the scan-ready netlist of
run place_2 has about 16,700 um2 of standard cells (113,480 cells from
synthesis with clock gates inferred, 24,000 scan flops), so 53% utilization
gives a core of about 38,000 um2 and a die of 159.192 x 238.680 um
(1.4993 : 1), with a 1.08 um margin between core and die for the pins. The
floorplan script derives the die afresh from each netlist.

The RTL was frozen at commit 074d476, with the recovery rules built. Its
scan-ready netlist has 16,868 um2 of cells and taps, and 53% utilization at
an aspect of 1.5 gives the frozen outline:

=================== =====================
die                 161.676 x 242.460 um
core                38,331.7 um2
starting cells      16,671.7 um2 and 3,651.6 um2 of macros (53.0%)
=================== =====================

The floorplan script now sets this outline. The synthesis that keeps the
RTL's state codes (commit 5c30647) has 16,644.1 um2 of cells, which fill
52.9% of the frozen core with the macros, and 53.5% with the scan flops and
taps. The last RTL changes (commit db3d19c) add 2,767 cells, and fill 53.7%
of the core, 54.3% with the scan flops and taps. The floorplan check holds
the die to the frozen outline and reports the starting utilization.

==================== ================================================================
Region               Contents
==================== ================================================================
north edge, centre   ingress line-buffer row: four ``fakeregfile_128x64`` flush with
                     the core edge, 5 um apart, pins toward the core centre
south edge, centre   egress line-buffer row, likewise
west band            rows about 15 um deep along the west edge for the link port
                     registers (lrx upper half, ltx lower half) and the link_clk
                     controller at mid-height; inside it the two ``fakeram_256x64`` at
                     mid-height with their pins facing east into the filter pipeline
centre               header-queue storage: ingress in the upper half, egress in the
                     lower half
east band            emulator port registers (etx upper half, erx lower half),
                     emulator transmitter and receiver
north-east corner    register block below the csr pins and cfg_clk
south edge           scan and test pins and test_clk, outside the macro row
==================== ================================================================

The 256-bit buses run west to east between the macro rows and never over a
macro. The macros' pins lie on their left edge on M4, and M1 to M4 are blocked
over them. Signals route on M2 to M7.

============ ===================== ======= ===== ===================================
Edge         Ports                 Count   Layer Placement
============ ===================== ======= ===== ===================================
west         lrx, ltx, link clock  548     M4    lrx upper half, ltx lower half,
             and reset                             clock and reset at mid-height,
                                                   about 0.46 um apart
east         etx, erx, emu clock   548     M4    etx upper half, erx lower half,
             and reset                             clock and reset at mid-height
north        csr, cfg clock and    109     M5    east of the ingress macro row,
             reset                                 about 0.52 um apart
south        scan, test            67      M5    scan inputs and test pins west of
                                                   the egress row, scan outputs east
============ ===================== ======= ===== ===================================

Each link, emulator and register port has its first register in the band of
its edge. The first register is the one at the fewest gates from the pin:
none for a registered input, one for an output behind the inverter of a QN
flop. The band is 15 um deep on every edge, as on the west. A register inside
the band and no further along the edge than the band is deep lies within
2 x 15 um of its pin, and the margin between die and core adds 1.08 um, so
the floorplan check allows 31.1 um between the centres of pin and register
(the x and y distances added) after global placement. It judges 1,177 ports.
The other 20 reach no register within four gates: ``csr_bresp[0]`` and
``csr_rresp[0]`` are tied low, and ``csr_wdata[31:16]`` and
``csr_wstrb[3:2]`` are not read.

Global placement keeps each group's port registers (about 272 each of lrx,
ltx, etx and erx, and 85 of csr) in a strip along the span of its pins, cut
into pieces of at most 15 um, each of which holds the registers of its own
pins. The placer keeps every other cell out of a region, so a strip is made
only as deep as a quarter of the placement density needs: about 5.7 um on
the west and east edges and 4.0 um on the north, 2,760 um2 in all. Strips half
as deep made global placement diverge. A strip stops 1 um short of a clock
controller's region. The strips are removed after global placement, so that
legalization and the later stages can put buffers in them, and the registers
then move only as far as legalization takes them.

The power grid has M1 rails, M5 and M6 straps, sparse M7 straps for the vias,
and M8 and M9 straps, which carry the block's supply pins. The macros join the
grid through their M4 pins by M5 straps over them.

Budgets
-------

============================= ============================================================
Item                          Budget
============================= ============================================================
setup uncertainty             30 ps (60 ps on cfg_clk); hold 8 ps
derate                        5% on cells and nets, early and late; 10% on the macros,
                              which have only a typical view
insertion delay               at most 350 ps at SS from the link_clk and emu_clk pins to
                              every flop and macro clock pin, controller included:
                              controller 100 ps in capture (about 60 ps in func), trunk
                              and leaves 240 ps
skew                          80 ps per domain
west ports                    400 ps input and output delay
east ports                    500 ps
north ports                   900 ps against cfg_clk
south ports                   5 ns against test_clk
crossings                     1.0 ns maximum delay without clock latency
threshold voltage             SLVT at most 28% of cells; LVT is the main flavour
IR drop                       3% per rail at SS (0.63 V), with 3 mW per two-clock macro
                              and 4 mW per single-port macro, fed over the M9 strap pins
throughput                    one flit per 8 link cycles each way; one filter port
                              operation per link cycle
============================= ============================================================

Before the clock tree is built, the constraints assume 300 ps of clock
latency in func and 340 ps in capture, the controller's share included.

Both neighbours balance their trees to 350 ps. A west or east port delay that
counts from the block's own mean clock arrival would be optimistic by the
difference between 350 ps and that arrival, so the constraints add that
difference to the maximum input delay and to the hold side of the output
delay, and never take off more than the budget allows. At the typical and
fast corners the neighbours' latency is bounded from above by 350 ps times
0.81 and 0.70 (284 and 245 ps). A neighbour's tree is a buffered tree of
the same kit on the same metal, so it scales like the block's own trees,
whose ratios of arrival to that at SS have all been below these. The bound
is taken from above because a later neighbour clock is the harder case for
the hold side of the outputs and the setup side of the inputs, while the
hold side of the inputs stays at 0 as long as the bound exceeds the
block's own arrival.

Sizes
-----

``HDR_QUEUE_DEPTH`` is 8. Every depth from 4 to 12 gives more than the
50,000 placed cells first planned, because the storage and pipeline registers
of the filter, the packer and the queues alone come to about 24,000 flops.
Depth 8 is kept because the workload's ingress rate needs the request
credits that it gives: a header credit takes 9.5 link cycles to come back,
so a shallower queue runs out of credits in a burst of one channel. The
workload run (seed 1) and the flow's synthesis, each with only the top's
default depth changed in a scratch copy, measured the following. The rates
are from the RTL frozen at commit 074d476; the cell counts are from the RTL
of commit db3d19c, whose synthesis at depth 8 is the one that the flow uses.

=================== ========================= =========================
HDR_QUEUE_DEPTH     ingress cycles per flit   cells from synthesis
=================== ========================= =========================
4                   8.29                      107,667
6                   8.11                      112,596
8                   8.02                      119,868
=================== ========================= =========================

The size check of the specification holds the synthesised count to 1.5
times its setting of 100,000 cells, which the three depths above meet.

The egress queues have ``HDR_QUEUE_DEPTH`` + 6 places, because each entry
stays until ltx has taken its message whole, where it used to leave when the
filter or the packer took it, and is released a cycle after that from a
registered done flag, which keeps ltx_ready off the queue pointers. The erx
credits then cover the filter, the wait in the packer, the flit on ltx and
the release. With 10 places the workload measured 8.00, 8.02, 8.00 and
8.00 cycles per flit on seeds 1 to 4, and a window in which erx is kept full
of the model's responses, three in four with lines, measured 8.10. With 12
places the workload measured 8.00 on seeds 1 to 8 and the response window
8.03 on seeds 1 and 4, since the model still ran out of erx response credits
for up to 253 cycles of the window. With 14 places the workload
measures 8.00 on seeds 1 to 8 and the response window 8.00 on seven of
them, 8.03 on seed 7 (run record Egress places for the rate). The queues
take an even number of places.

On the RTL of release 1.2 (commit 24a6bc0) the workload at depth 8 measures
8.00 cycles per flit in the sign-off of run release_7, which meets the target.

The 9.5 cycles run from the beat that carries the header to the edge at which
the host sees the credit again. Eight of them are fixed when the emulator
clock lags the link clock by 0.36 ns, as in the testbench. They hold the
decode register, the queue write, two synchronizer stages and the take in the
emulator domain, two stages back, the ``lrx_crd`` register and the host's own
sampling edge. The rest is the wait of a header with a line for its data (two
cycles) and the wait for a slot on etx (0.7 cycles on average). Of these only
the decode register can go, and only for headers without a line, because a
header with a line must not enter its queue before its last data slot enters
the line buffer. A scratch copy that wrote such headers straight from the
decode shortened the loop by 0.1 cycles only, since they then spent the cycle
waiting for etx, and the rate did not improve. A loop one cycle shorter for
every header, which would also need the line-buffer writes a cycle earlier,
measured 8.01 to 8.02 over seeds 1 to 4. With depth 32, so that the host never
runs out of credits, the workload still measures 8.00 on three of eight seeds
and 8.01 on the other five, because its host at times has no message queued
when a flit could start. At no depth does the workload therefore show the 8.0
target on every seed.
