Integration of the coherent-link speed adapter
==============================================

The adapter ``csa`` is a hard block of one flat level on ASAP7, and the chip
places four instances of it side by side, one for each port of its host-link
interface. Each instance terminates a coherence link on its west edge and
feeds the emulator transport on its east edge. The register port (AXI4-Lite)
is on the north edge and the test pins are on the south edge. Eight
``fakeregfile_128x64`` line-buffer macros and two ``fakeram_256x64``
snoop-filter macros lie inside the outline. What the ports carry is specified
in the Interface of the coherent-link speed adapter, and the structure behind
the layout in the Plan of the coherent-link speed adapter.

The block is signed off as release 1.2 (commit 5fa7543, tag ``v1.2``):
one ``make signoff`` from a clean checkout, the chain release_7, ended
SIGNOFF PASS, and its views are the hand-off views. Its RTL is the freeze
of commit 24a6bc0. Each figure below names the run that made it; figures
of earlier runs stay where no later run measured them again. A figure that
no run has measured is marked as not measured.

Outline and pins
----------------

The outline is set by the floorplan script and does not change with the
netlist. Cells stand in a core 1.08 um inside the die on each side, and the
signal pins sit on the die edge.

==================  ==================================================
Item                Value
==================  ==================================================
die                 161.676 x 242.460 um
core                x from 1.080 to 160.596 um, y from 1.080 to 241.380 um
signal routing      M2 to M7, clock nets on M4 to M7
power grid          M1 rails, straps on M5, M6, M7, M8 and M9
supply pins         VDD and VSS on M9 (see Power)
==================  ==================================================

Pin map
~~~~~~~

Each signal pin is a shape 24 nm wide and 84 nm deep on a routing track at the
die edge, on M4 on the west and east edges and on M5 on the north and south
edges. The table gives the centres of the first and last pin of each group,
from south to north on the west and east edges and from west to east on the
north and south edges. The link and emulator buses have bit 0 nearest the
middle of their edge, and the csr ports follow in order of name, bit 0
first. The map is that of route_2's abstract (runs/final_checks_1.rst). The
grid database of flow4a, on the new freeze, has all pins in the same places.

.. list-table::
   :header-rows: 1
   :widths: 8 6 46 10 10 8

   * - Edge
     - Layer
     - Pins, in order
     - From (um)
     - To (um)
     - Count
   * - west
     - M4
     - ``ltx_data[255]`` to ``ltx_data[0]``
     - 2.076
     - 111.900
     - 256
   * -
     -
     - ``ltx_valid``, ``ltx_slot[5:0]``, ``ltx_ready``, ``ltx_first``, ``ltx_crd[7:0]``
     - 112.332
     - 119.244
     - 17
   * -
     -
     - ``link_rst_n``, ``link_clk``
     - 120.252
     - 121.212
     - 2
   * -
     -
     - ``lrx_crd[0:7]``, ``lrx_first``, ``lrx_ready``, ``lrx_slot[0:5]``, ``lrx_valid``
     - 123.228
     - 130.140
     - 17
   * -
     -
     - ``lrx_data[0]`` to ``lrx_data[255]``
     - 130.572
     - 240.396
     - 256
   * - east
     - M4
     - ``erx_data[255]`` to ``erx_data[0]``
     - 2.076
     - 112.332
     - 256
   * -
     -
     - ``erx_valid``, ``erx_slot[5:0]``, ``erx_ready``, ``erx_crd[7:0]``
     - 112.764
     - 119.244
     - 16
   * -
     -
     - ``emu_rst_n``, ``emu_clk``
     - 120.252
     - 121.212
     - 2
   * -
     -
     - ``etx_crd[0:7]``, ``etx_ready``, ``etx_slot[0:5]``, ``etx_valid``
     - 123.228
     - 129.708
     - 16
   * -
     -
     - ``etx_data[0]`` to ``etx_data[255]``
     - 130.140
     - 240.396
     - 256
   * - north
     - M5
     - ``cfg_clk``, ``cfg_rst_n``
     - 107.052
     - 107.532
     - 2
   * -
     -
     - ``csr_araddr`` to ``csr_wvalid``
     - 108.012
     - 159.612
     - 107
   * - south
     - M5
     - ``scan_in[31]`` to ``scan_in[0]``
     - 2.076
     - 49.980
     - 32
   * -
     -
     - ``scan_en``, ``test_mode``, ``test_clk``
     - 51.516
     - 54.636
     - 3
   * -
     -
     - ``scan_out[0]`` to ``scan_out[31]``
     - 107.052
     - 159.612
     - 32

Within a group the pins are about 0.43 um apart on the west and east edges,
0.48 um on the north edge, 1.5 um for ``scan_in`` and 1.7 um for
``scan_out``. Two outputs are constant (``csr_bresp[0]`` and ``csr_rresp[0]``,
tied low), and 18 inputs are not read (``csr_wdata[31:16]`` and
``csr_wstrb[3:2]``).

Macros
~~~~~~

The macros are placed as follows in route_2 (runs/flow3.rst). Their pins
face the core, and M1 to M4 are blocked over them.

====================  ==============================  ===================  ===================  ===========
Macros                Cells                           x (um)               y (um)               Orientation
====================  ==============================  ===================  ===================  ===========
ingress line buffer   four ``fakeregfile_128x64``     56.618 to 105.058    207.768 to 241.368   MX
egress line buffer    four ``fakeregfile_128x64``     56.618 to 105.058    1.104 to 34.704      R0
snoop filter          two ``fakeram_256x64``          16.080 to 32.800     76.752 to 165.768    MY, R180
====================  ==============================  ===================  ===================  ===========

Abstract and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The abstract that ``make views`` writes gives the shapes of the final layout
on each layer as obstructions, merged but not enlarged. It also lists the
threshold-voltage implant layers of the cells (LVTN, LVTP, RVTN, RVTP, SLVTN
and SLVTP). On route_2's abstract (runs/final_checks_1.rst) the obstructions
cover this share of the die:

=====  ===========  ====================================================
Layer  Die covered  Contents
=====  ===========  ====================================================
M1     95.5%        cells, rails and macros
M2     89.5%        signals and macros
M3     91.8%        signals and macros
M4     92.7%        signals and macros
M5     78.1%        signals and straps
M6     80.5%        signals and straps
M7     26.0%        signals and sparse straps
M8     31.5%        horizontal straps
M9     33.1%        vertical straps, which are the supply pins
=====  ===========  ====================================================

The obstructions have no margin, and the shapes on M1 to M7 change with each
run of the flow. M8 and M9 carry only the grid, whose straps stay in place.
Each pair of VDD and VSS straps on M8 and M9 takes 3.6 um of a 10.8 um pitch.

The three clock controllers (``u_link_occ``, ``u_emu_occ`` and
``u_cfg_clock_mux``) are kept in regions of 6 x 6 um inside the core
beside the link_clk, emu_clk and cfg_clk pins.

Clocks
------

==========  =======  ===============  ===================================================
Clock       Edge     Period           Source and relation
==========  =======  ===============  ===================================================
link_clk    west     1.0 ns           link-layer neighbour's PLL
emu_clk     east     1.0 ns (timed)   emulator bridge, 250 MHz to 1.0 GHz in use,
                                      asynchronous to link_clk and cfg_clk
cfg_clk     north    2.0 ns           link_clk divided by two in the same PLL, rising
                                      edges aligned
test_clk    south    10 ns            tester, asynchronous to the functional clocks
==========  =======  ===============  ===================================================

The constraints take the rising edges of cfg_clk and link_clk as coincident
at the block's pins, and time the paths between the two as synchronous. A
skew between the two pins at chip level therefore comes out of the margin of
those paths. Inside the block the cfg_clk tree is balanced to the mean
link_clk arrival within 50 ps, and release_7 measured 10.0 ps
(runs/release_7.rst). Every path between asynchronous clocks carries a
Gray-coded pointer or a static control through a two-stage synchronizer, or a
FIFO word qualified by one. Each is bounded at 1.0 ns without clock latency
and has no hold check (Plan of the coherent-link speed adapter, Clocks,
resets and modes).

In functional mode link_clk and emu_clk pass one multiplexer of their
controller and cfg_clk passes the register block's multiplexer. In shift mode
test_clk clocks every register through the controllers. In capture mode each
controller passes one launch and one capture pulse of its functional clock,
and test_clk, held low, stops the register block. The controllers'
registers run on the raw functional clocks in all modes (see Test).

Insertion delay
~~~~~~~~~~~~~~~

Both neighbours balance their trees to 350 ps at SS, the specification's
limit on the block's insertion delay. The block's west and east port
budgets count from its mean clock arrival (A) and assume that the
neighbour's registers are clocked at a latency L of 350 ps at SS, 284 ps at
TT and 245 ps at FF (Plan of the coherent-link speed adapter, Budgets).

A neighbour's tree is built from the same kit's buffers on the same metal
as the block's, so it scales from SS to the other corners as the block's
trees do. L at TT and FF is therefore bounded from above by 350 ps times
0.81 and 0.70, which lie above every ratio of a corner's mean arrival to
the SS arrival that the block's trees have shown. An upper bound is the
safe side, because a later neighbour clock is the harder case for the hold
side of the outputs and for the setup side of the inputs, and the hold side
of the inputs stays at 0 while L is above A, which it is at every corner.
The constraints fix the bound before the tree is built, so that no port
delay follows a run.

The final database of chain release_13 (commit fc6e842, runs/release_13.rst)
gives these ratios of the mean register arrival at TT and FF to that at SS,
with extracted parasitics, and the mean arrivals at SS, from the timing
reports of ``make views`` (SS and FF) and of the same report script at TT:

==================  ==========  ==========  ==========
Clock, mode         SS mean     TT ratio    FF ratio
==================  ==========  ==========  ==========
link_clk, func      296.0 ps    0.783       0.668
emu_clk, func       274.7 ps    0.793       0.683
link_clk, capture   324.4 ps    0.780       0.662
emu_clk, capture    302.7 ps    0.788       0.676
==================  ==========  ==========  ==========

Every ratio lies below 0.81 and 0.70. On the same database, with the
bounds of 284 ps at TT and 245 ps at FF, the worst output hold of the west
and east ports is:

===========  ===========  ======================  ======================
Mode         Corner       west (lrx, ltx)         east (erx, etx)
===========  ===========  ======================  ======================
func         TT           +65.9 ps, lrx_crd[7]    +36.0 ps, erx_crd[1]
func         FF           +37.2 ps, lrx_crd[7]    +19.2 ps, etx_data[168]
capture      TT           +86.2 ps, lrx_crd[7]    +57.5 ps, erx_crd[1]
capture      FF           +54.8 ps, lrx_crd[7]    +36.6 ps, etx_data[168]
===========  ===========  ======================  ======================

The block presents the following arrivals from the clock pin to its
registers and macros, controller included, from the clock report on the
final database of chain release_13 at SS with extracted parasitics
(runs/release_13.rst).

=================  =========  =========  =========  =========
Clock, mode        Earliest   Mean       Latest     Skew
=================  =========  =========  =========  =========
link_clk, func     275.5 ps   296.1 ps   326.6 ps   51.1 ps
emu_clk, func      251.4 ps   274.9 ps   293.6 ps   42.2 ps
link_clk, capture  304.0 ps   324.5 ps   355.1 ps   51.1 ps
emu_clk, capture   279.4 ps   303.0 ps   321.6 ps   42.2 ps
cfg_clk, func      297.0 ps   303.7 ps   308.1 ps   11.0 ps
=================  =========  =========  =========  =========

The latest link_clk pin is a register of the snoop filter
(``u_snoop_filter.slot_hdr[1773]``) and the latest emu_clk pin an egress
macro's write clock; each macro clock pin has a branch of its own,
balanced with the registers' taps. In capture the clock passes the
controller's capture gate, about 28.5 ps more than in func at every sink,
and the latest link_clk arrival misses the 350 ps limit by 5.1 ps, one
branch of the tree coming out about 10 ps behind the others. The port
budgets count from the mean arrival.

The clock pins load the neighbour's driver with the following capacitance,
read from the Liberty views of release 1.2 (``make views`` on release_7's
final database). A buffer at each functional clock pin drives the tree and the
controller's registers.

==========  ========  ========
Pin         SS        FF
==========  ========  ========
link_clk    1.69 fF   1.94 fF
emu_clk     1.63 fF   1.87 fF
cfg_clk     1.49 fF   1.74 fF
test_clk    2.50 fF   3.00 fF
==========  ========  ========

Port timing
-----------

Each data port is registered inside the block, and no combinational path runs
from an input to an output. The budgets below are those of the constraints
of each mode. In all modes the constraints drive each input from a
``BUFx4_ASAP7_75t_L`` and load each output with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Interface
     - Ports
     - func
     - capture
     - shift
   * - west, link layer
     - ``lrx_*``, ``ltx_*``
     - 400 ps on link_clk, against the neighbour's latency
     - as in func
     - 5 ns on test_clk
   * - east, emulator transport
     - ``erx_*``, ``etx_*``
     - 500 ps on emu_clk, against the neighbour's latency
     - as in func
     - 5 ns on test_clk
   * - north, registers
     - ``csr_*``
     - 900 ps on cfg_clk, against the block's mean arrival
     - 5 ns on test_clk
     - 5 ns on test_clk
   * - south, scan inputs
     - ``scan_in[31:0]``
     - constant 0
     - constant 0
     - 5 ns on test_clk
   * - south, scan outputs
     - ``scan_out[31:0]``
     - at most 1.0 ns, no clock latency, no hold check
     - as in func
     - 5 ns on test_clk
   * - resets
     - ``link_rst_n``, ``emu_rst_n``, ``cfg_rst_n``
     - 0 against the mean arrival of the domain's clock, at most 1.0 ns
       to the synchronizer, no hold check
     - as in func, with cfg_rst_n on test_clk
     - as in func, on test_clk
   * - test control
     - ``test_mode``, ``scan_en``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``test_mode`` 1, and ``scan_en`` at most 1.0 ns to every SE pin, no
       clock latency, no hold check (see Capture sequence)
     - ``test_mode`` 1, ``scan_en`` 1

A budget B on test_clk or cfg_clk is the maximum input and output delay
against the block's mean arrival of that clock, with a minimum of 0. On the
west and east edges the neighbour's registers are clocked at L, later than
the block's at A, and the constraints add the difference to the side where
it costs the block without taking it off a budget. Each delay counts from
the block's mean arrival A at the corner:

=============  ==============================================
Delay          Value
=============  ==============================================
input, max     B + L - A, at least B
input, min     L - A where that is negative, otherwise 0
output, max    B - (L - A), at least B
output, min    A - L where that is negative, otherwise 0
=============  ==============================================

L is given under Insertion delay, and A is the block's mean arrival at the
corner. With A below L at all three corners, as on every tree measured, a
neighbour on the west or east edge
must meet the following at each corner, in func and capture:

- Its tree is balanced to L, counted from the same clock edge at the block's
  pin, so that its registers are clocked no earlier than A.
- For each input of the block, the path from its register's clock to the
  block's pin takes at most B (400 ps west, 500 ps east).
- For each output of the block, the path from the block's pin to its
  register, setup included, takes at most B. The block's outputs change no
  earlier than L after the edge, and its register's hold is met by its path
  from the pin.
- It drives each input at least as strongly as a ``BUFx4_ASAP7_75t_L``, and
  loads each output with at most 5 fF.

The register port's master meets 900 ps on each side against the block's
mean cfg_clk arrival, without credit for the master's tree.

Resets
------

Each domain has a separate reset pin, active low. A reset is asserted
asynchronously and released through a two-stage synchronizer on the
domain's clock, which must therefore run for the reset to end. The valid and
ready flops of each port are cleared by the synchronizer's output, and no
port accepts a transfer from the edge at which its reset is asserted. Every
port accepts a transfer in the first cycle after its reset ends, as far as
credits allow. What each reset alone does is given in full in the Interface
of the coherent-link speed adapter, Resets, and the credit rules in its
section Credits.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Reset
     - Effect of this reset alone
     - Credits
   * - ``link_rst_n``
     - The link domain returns to its reset state and the filter table is
       cleared in 256 cycles. The emulator side is not reset: ``erx`` stays
       ready and ``etx`` keeps delivering. Every message that ``erx`` took
       and that ``ltx`` had not taken whole passes the filter again after
       the reset, and every host request and response that ``lrx`` took
       reaches the model. The adapter then sends FLUSH to the model and stays
       in recovery until the FLUSH_ACK that answers this FLUSH passes the
       filter.
     - lrx and ltx restart. erx and etx do not.
   * - ``emu_rst_n``
     - The emulator domain returns to its reset state. The link side stays
       ready, the filter is cleared, forwarded snoops are answered RSP_I, and
       every snoop is answered RSP_I until the reset ends.
     - erx and etx restart. Ingress headers and lines dropped by the reset
       are credited back on ``lrx_crd``.
   * - ``cfg_rst_n``
     - The registers return to their reset values, and the AXI4-Lite port
       accepts nothing until the reset ends. Traffic continues with the reset
       value of SNOOP_THRESHOLD.
     - none

At a restart both ends of the port set their credit counts to zero. After
the reset ends each end returns all places of its receive resources on
its credit output, at most two of each kind a cycle. The adapter's places
are these:

==========  ========  =====  ========  =====
Port        request   snoop  response  line
==========  ========  =====  ========  =====
lrx         8         16     8         64
erx         14        14     14        64
==========  ========  =====  ========  =====

The lrx request and response places are ``HDR_QUEUE_DEPTH``, which is 8 in
the delivered design, and the erx header places ``HDR_QUEUE_DEPTH`` + 6. An
erx place is returned once ``ltx`` has taken its message whole, so that a
link reset loses none.

The testbench drives each reset alone in mid-traffic (``+test=reset_link``,
``+test=reset_emu`` and ``+test=reset_cfg``) and offers a transfer from the
first cycle after the reset pin rises. It counts the cycles from that rise to
the first transfer taken, and fails where a port of the reset's own domain
takes more than 6. The count includes the two synchronizer stages. It also
fails where ``erx_ready`` falls during a link reset alone. The bench runs of
commit fbfd6ba (``signoff run --only bench``) measured the following:

=====================  =================  ==========================
Reset                  First transfer     Cycles after the pin rose
=====================  =================  ==========================
link_rst_n             beat on lrx        5 link_clk cycles
link_rst_n             beat on erx        2 emu_clk cycles (erx stays ready during the reset)
link_rst_n, emu_rst_n  beat on erx        22 emu_clk cycles
emu_rst_n              beat on erx        5 emu_clk cycles
cfg_rst_n              AXI4-Lite read     4 cfg_clk cycles
=====================  =================  ==========================

The beat on erx after both resets waits for the reset handshake between the
two fast domains.

Rules for the host and the emulator
-----------------------------------

The design relies on the following behaviour of the link partner (host) and
of the device model behind the emulator transport. Each rule is stated in the
section named of the Interface of the coherent-link speed adapter.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Section
   * - A partner never sends more headers or lines than it holds credits for,
       and returns credits as counts of 0 to 2 of each kind a cycle.
     - Credits
   * - A partner sets its counts to zero when the port's domain enters reset,
       and returns all of its places after the reset ends.
     - Credits
   * - A header whose data flag is set is followed by exactly four data slots
       of its line, in order and with no other slot between them. Slot 0 of a
       beat comes before slot 1.
     - Slots and beats
   * - A flit on the link is eight consecutive beats, the first marked by
       ``lrx_first``.
     - Slots and beats
   * - A snoop response from the model carries the snoop's txn and addr, and
       the data flag where it returns the line.
     - Opcodes
   * - The host grants each RD_SHARED and RD_OWN with a GO_S or GO_O of the
       same txn and line address, which frees its entry in the request
       tracker. It grants every read and completes every eviction that it
       took whole on ``ltx`` exactly once, also one taken before a link
       reset.
     - Opcodes
   * - The host completes each write-back with a GO_WB of the same line. In
       recovery the line stays L until it arrives.
     - Host snoops
   * - The model answers the first snoop or BI_INV of a line whose DIRTY_EVICT
       it has sent, and whose GO_WB it has not yet received, with RSP_I or
       BI_ACK and the line's data. Later answers for that line carry no data.
     - Host snoops
   * - The model answers every snoop, BI_INV and FLUSH without waiting for any
       of its own requests.
     - What the model must do
   * - The model keeps at most one request outstanding for a line.
     - What the model must do
   * - The model takes a message of the etx snoop channel only after every
       response that arrived on etx before it.
     - What the model must do
   * - On FLUSH the model sends DIRTY_EVICT for each modified line, drops
       all other lines, sends no new request, and then sends FLUSH_ACK.
     - What the model must do
   * - The model drops a GO_WB that answers the write-back of a
       back-invalidated line.
     - What the model must do
   * - The host takes the data of a write-back in its order of arrival on the
       link, ahead of a snoop response that arrives after it.
     - What the model must do
   * - emu_clk runs between 250 MHz and 1.0 GHz.
     - Ports
   * - ``test_mode`` and ``scan_en`` are held low in functional mode.
     - Ports

Test
----

Scan uses 32 chains, each within one domain. The controllers' registers and
the valid and ready flops of the ports are not scanned. Flops are replaced by
``SDFH`` scan flops and stitched by location after global placement, and the
order of each chain changes from run to run. The flow writes the chain of each ``scan_in`` index, its domain and its length
to ``scan_chains.txt`` beside its databases. This list is not among the
hand-off views.

==========  ======  =======
Domain      Chains  Flops
==========  ======  =======
link_clk    22      17,969
emu_clk     9       6,908
cfg_clk     1       100
==========  ======  =======

These are the chains of route_2, stitched in place_9 (runs/flow3.rst). The
longest is 817 flops against the specification's limit of 819, 105% of the
mean. The scan shift simulation passes through all 32 chains of route_2's
netlist (runs/final_checks_1.rst).

Controller pins
~~~~~~~~~~~~~~~

Each fast clock has a controller (``csa_occ``), and cfg_clk has the
register block's multiplexer (``csa_clock_mux``). The controllers have no
pins on the block boundary. Each takes its functional clock, ``test_clk`` and
``test_mode`` from the block's pins, and the two fast controllers also take
``scan_en``. Each synchronizes these controls into its functional clock and
changes its multiplexer selects on that clock's falling edge. link_clk and
emu_clk must therefore run through shift and capture, and cfg_clk must run
around each change of ``test_mode``. The test enable of each controller's
clock gate is tied low, and ``scan_en`` cannot open it.

Capture sequence
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Step
     - Pins
     - Conditions and result
   * - enter test mode
     - ``test_mode`` rises
     - ``test_clk`` low, functional clocks running
   * - shift
     - ``scan_en`` high, ``test_clk`` pulsing
     - all scanned registers on test_clk, with ``scan_in`` and ``scan_out``
       timed at 5 ns against test_clk
   * - launch and capture
     - ``scan_en`` falls
     - ``test_clk`` low and held low. Each controller passes two pulses of
       its functional clock, one period apart, at the fourth and fifth rising
       edges after the fall, or one edge later where the synchronizer takes
       the fall an edge late. The register block is not clocked.
   * - back to shift
     - ``scan_en`` rises
     - ``test_clk`` low, after both pulses
   * - leave test mode
     - ``test_mode`` falls, then ``scan_en`` falls
     - ``test_clk`` low, functional clocks running

The two domains capture independently, since link_clk and emu_clk are
asynchronous. The controller simulation (``scripts/occ_sim.sh``) runs this
sequence at fast clock periods of 1.0, 4.0 and 1.37 ns with 50 ns between
``test_mode`` and ``scan_en``, and keeps ``scan_en`` low for ten fast periods
and one test_clk period in each capture. On the RTL it finds two
full-width pulses in each capture and every high pulse and low phase at
exactly half a period. Shorter waits have not been simulated. On the
netlist (``scripts/occ_gate_sim.sh``), judged to the picosecond with no
allowance, the low phase between the two capture pulses is 13 ps short of
half a period at SS. On the clock stage of a trial of commit 2cd109b, with
delays from parasitics estimated from placement, it reads 0.487 ns for
``u_emu_occ`` and 0.488 ns for ``u_link_occ`` at SS and 0.495 to 0.496 ns
at FF, with high pulses of 0.501 to 0.504 ns. Every cell of the capture
path delays the falling edge more than the rising one at SS, and the
simulation takes each multiplexer arc at its worst state, so 10 of the
13 ps come from states with both selects high, which do not occur
(runs/occ_pulses.rst). The global route database of the same trial reads
0.487 and 0.488 ns at SS and 0.494 and 0.495 ns at FF. The miss stands
among the open items.

The fall of ``scan_en`` must reach every scan flop's SE pin and every
functional clock gate's test enable before the launch pulse, which comes
three fast periods after the first edge that takes the fall. The capture
constraints bound those trees at 1.0 ns from the pin, without clock
latency. On the same trial the worst of the 29,490 SE pins is a clone of a
clock gate at the end of the gates' own scan_en tree, reached in 677.5 ps
at SS with parasitics from the global routes (slack +288.9 ps after its
setup).

Power
-----

The block draws its power over two nets, VDD and VSS, at 0.63 V at SS. Its
supply pins are the M9 straps of the grid, 15 for each net, each 1.6 um wide
and running the height of the core from y 1.071 to 241.389 um. The VSS
straps start at x 2.28 um and the VDD straps at x 4.28 um, and both repeat
at a pitch of 10.8 um.

=====  ==========  =========  ========  ====================================
Layer  Direction   Width      Pitch     Role
=====  ==========  =========  ========  ====================================
M1     horizontal  0.018 um   0.27 um   rails on the cell rows
M5     vertical    0.12 um    2.7 um    straps, joined to the rails by via
                                        stacks, and at 2.16 um over the
                                        macros' M4 supply pins
M6     horizontal  0.288 um   5.4 um    straps
M7     vertical    0.544 um   10.8 um   sparse straps for the vias to M8
M8     horizontal  1.6 um     10.8 um   straps
M9     vertical    1.6 um     10.8 um   straps and supply pins
=====  ==========  =========  ========  ====================================

The M5 pitch of 2.7 um and M2 end-caps on the rail vias are new since
route_2, whose M5 straps were 5.4 um apart (runs/pdn_1.rst).

Power at SS is that of the testbench's workload run with link_clk and emu_clk
at 1.0 GHz and cfg_clk at 500 MHz. The macros have only a typical view, so
their figures are estimates. The sign-off adds the specification's stated
power of each macro (3 mW for each ``fakeregfile_128x64``, 4 mW for each
``fakeram_256x64``) to what the macros' Liberty gives.

===============================  ==========  ==============================
Figure                           Value       Run
===============================  ==========  ==============================
workload power, total            136.3 mW    release_7 (runs/release_7.rst)
clock, in the total              22.9 mW     release_7
registers, in the total          13.9 mW     release_7
logic, in the total              17.5 mW     release_7
macros, in the total             82.0 mW     release_7
leakage, in the total            4.6 mW      release_7
workload power, total            134.6 mW    release_5 (runs/release_5.rst)
workload power, total            133.3 mW    signoff_1 (runs/signoff_1.rst)
leakage, in the total            4.35 mW     power_1 (runs/power_1.rst)
link_clk tree                    10.9 mW     power_1
emu_clk tree                     3.6 mW      power_1
macros from their Liberty        50.08 mW    power_1
macros at the stated figures     32.00 mW    power_1
===============================  ==========  ==============================

The static IR drop is judged at SS against the specification's limit of 3%
per rail. The sign-off's check feeds each net over the whole length of its
M9 pins, which it holds at the supply voltage. The limit therefore belongs
to the block alone, and a drop on the chip's grid down to those pins adds to
it.

==========================================  ==========  ==========  ============================
Grid and database                           VSS         VDD         Run
==========================================  ==========  ==========  ============================
route_2, M5 straps every 5.4 um             4.47%       4.34%       signoff_1 (runs/signoff_1.rst)
route_2's database, M5 every 2.7 um         1.98%       2.11%       pdn_1 (runs/pdn_1.rst)
release_5, M5 every 2.7 um                  2.19%       2.22%       release_5 (runs/release_5.rst)
release_7, M5 every 2.7 um                  2.25%       2.22%       release_7 (runs/release_7.rst)
==========================================  ==========  ==========  ============================

The worst pins of route_2 lay at the starts of rows beside the snoop-filter
macros and the ingress line buffers. With the denser straps they lie in
the short rows between the egress line buffers. No routed database of the
new grid was routed first in release_2; release 1.0 (release_5) reads
2.19% and 2.22%, worst at a buffer at (68.7, 209.5) um and a cell at
(54.9, 224.9) um; release 1.2 (release_7) reads 2.25% and 2.22%, worst at
a hold buffer at (68.7, 25.9) um and a clock tap at (68.0, 26.2) um,
between the egress line buffers.

Known limits and open misses
----------------------------

The table lists every open miss of release 1.2 (the chain release_7,
runs/release_7.rst, whose sign-off ended SIGNOFF PASS) with its figure.
Those that the sign-off judges stand in its list of open items.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Item
     - Figure
     - Cause and next step
   * - starting utilization
     - 54.2% against 53 +/- 1% in the frozen outline
     - The die is held at 39,200 um2 by the die area goal, the RTL is
       frozen, and the scan-ready cells grew with the RTL's batches to
       17,129 um2 (53.7% without the taps). Three mappings met the target
       at 52.0%, 52.8% and 53.4% (the kit's cells of fractional drive
       only, the same at xp5 and more, the platform's area script), and
       each left placement further from timing than release 1.2, by
       309.8, 159.4 and 15.9 ps of setup; the nearest reached -29.1 ps at
       global route, 27.4 ps worse than release 1.2 (runs/start_util.rst).
       None was taken.
   * - port registers
     - 1,121 of 1,177 ports have their first register more than 31.1 um
       from the pin (flow4a, runs/place_10.rst)
     - Three ways of holding the registers by their pins missed, and the
       flow places without that guide.
   * - controller pulses
     - low phase of 0.487 ns between the two capture pulses at SS, 13 ps
       short of half a period, in release 1.2 (runs/release_7.rst) and on a
       trial clock stage (runs/occ_pulses.rst)
     - The cells of the capture path delay the falling edge more than the
       rising one at SS and less at FF. Multiplexers of two NAND2 stages
       left 2 to 4 ps at both corners and added up to 22 ps of insertion,
       and were not taken.
   * - margins
     - capture insertion of link_clk 348.0 ps against 350 ps; setup
       +7.1 ps at SS and hold +2.7 ps at FF at sign-off
     - Met, with little margin. The global route stage left one clock gate
       enable at -1.7 ps of its estimate (a 900 ps path from the snoop
       responder), and the ECO stage's swaps closed it after routing.

Release 1.1 (commit 715a350, runs/release_6.rst) and release 1.0 (commit
7ec9eb0, runs/release_5.rst) are superseded: release 1.1 signed off but
missed the capture insertion (355.7 and 354.1 ps), and release 1.0 ended
SIGNOFF OPEN on 2 slew pins. ``make signoff`` took 4 h 18 min from a clean
checkout for release 1.2.

Limits that are not misses:

- The SRAM macros have only a typical view. Their timing carries a 10%
  derate, and each figure that involves them is an estimate.
- The kit has no antenna rules, and LVS traces the metal without extracting
  devices. The DRC deck runs on a sample of windows that the sign-off
  chooses.
- The ingress rate is 8.00 link cycles per flit on the sign-off seed of the
  workload and on three others (runs/bench_seeds.rst). The workload's host
  offers exactly the link's capacity, so the rate has no margin below 8.
- The Liberty views are written in functional mode at SS and FF only.
- The power, IR drop and pin-load figures above are of release_7 unless
  the table names another run.

Not yet measured
~~~~~~~~~~~~~~~~

- The clock arrivals of release 1.2 at TT and FF, and the port budgets
  that they resolve to.
