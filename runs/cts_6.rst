Run cts_6: pin buffers and the test enable tree in the clock stage
==================================================================

The sign-off on route_2 found three misses that the clock stage causes. The
clock controllers' own registers (4 on cfg_clk, 9 on each of link_clk and
emu_clk) hung on the port's net with no buffer between. The register block's
three clock gates were ICGx1, which the tree builder leaves unbuffered, and
the 18 registers of one of them saw 96.8 ps of clock slew at TT against
60 ps. The cloned clock gates kept their gate's test enable net, so up to
196 gates across the die hung on one buffer of the scan_en repair (793 ps of
slew at SS against 320 ps), and 27 inputs met logic with no buffer.

Cause and fix
-------------

The clock stage now puts a buffer at each functional clock pin (BUFx6f),
which drives the controller and its multiplexer. The register block's clock
gates take ICGx4, the cell of the cloned gates, before its tree is built. A
buffer beside the cfg_clk multiplexer drives the 126 um wire to that tree.
The tree builder had moved it to the top of the tree, which left a BUFx2
delay buffer on that wire, so the script puts it back.

After cloning, every clock gate test enable is taken off the scan_en
network, and buffers left without a load are removed. The 4,574 pins then
get a tree by location from a buffer at the scan_en pin. A buffer drives
each group of at most 24 pins within 30 um, one node drives up to six
groups, and binary nodes sit above that. The tree has 439 buffers. The scan
flops stay on the net that the resize stage built, and scan_en stays held
during repair. Every input that still meets logic gets a buffer at its pin
from ``insert_buffer``. At this stage that is 539 inputs, because hold
buffers come later. The cloned gates' functional enables are timed, so they
stay with ``repair_design``, now with a slew margin of 10%.

A BUFx16f at the pins added about 12 ps to every insertion in a trial of
the tree alone. A BUFx6f there and one size smaller at the top two trunk
levels (BUFx16f and BUFx12f) took back about 5 ps, because a larger input
loads the wire ahead of it.

The stage ran with ``make cts`` on a copy of place_9's ``4_place.odb`` with 4
threads in 1,594 s::

  cts: cfg_clk, 3 clock gates on ICGx4_ASAP7_75t_SL
  cts: scan_en to 4574 clock gates through 439 buffers
  cts: late mean arrival cfg_clk 315.0 ps after 8 delay buffers
  [INFO RSZ-0038] Inserted 708 buffers in 227 nets.
  cts: after the tree and repair_design, setup wns -262.8 ps, tns -55149 ps, hold wns -18.7 ps
  [INFO RSZ-0032] Inserted 1933 hold buffers.
  worst slack max -2.21
  worst slack min 4.64

``scripts/clock_report.tcl`` now also measures clock pin slew at TT and
counts register clock pins on a port's net. On cts_5's database it gives the
sign-off's misses (30 pins over 60 ps, worst u_csr.w_data[7] at 101.4 ps,
and 22 registers on a port's net)::

  PASS capture link_clk insertion 341.2 ps (limit 350 ps)
  PASS capture emu_clk insertion 335.4 ps (limit 350 ps)
  PASS func clock pin slew at TT, 0 pins over, 29.3 ps (limit 60 ps)
  PASS func cfg_clk mean against link_clk mean 1.7 ps (limit 50 ps)
  PASS clock_report

The slew figures are at SS in func mode, from estimated parasitics and also
after a global route with the settings of the global route stage. On cts_5
the global route showed the sign-off's slew miss again (847 ps at a test
enable against 793 ps routed).

Figures
-------

=================================================  ===============  ===============
figure                                             cts_5            cts_6
=================================================  ===============  ===============
insertion, capture, link_clk and emu_clk (ps)      334.0, 330.0     341.2, 335.4
insertion, func, link_clk and emu_clk (ps)         305.7, 302.0     312.9, 307.6
skew, link_clk and emu_clk (ps)                    31.1, 36.3       31.0, 34.7
cfg_clk skew; mean against link_clk (ps)           46.7; 8.1        9.1; 1.7
register clock pins on a port's net                22               0
clock pin slew at TT, worst (ps), pins over 60     101.4, 30        29.3, 0
slew misses at SS, estimated                       36               0
slew misses at SS, global route                    905              27
clock gate SE at SS, global route (ps), over       847.1, 513       72.4, 0
clock gate ENA at SS, global route (ps), over      342.5, 139       304.8, 0
inputs meeting logic with no buffer                152              0
setup WNS, TNS at the stage's end (ps)             +0.06, 0         -2.21, -15.5
hold WNS (ps); hold buffers                        +4.80; 2,477     +4.64; 1,933
buffers of repair_design                           474              708
standard cells; their area (um2)                   121,785; 20,190  122,460; 20,281
=================================================  ===============  ===============

Clock figures are those of ``clock_report.tcl`` with parasitics estimated
from placement. On cts_5 its 334.0 ps stood against 333.7 ps on route_2's
extracted layout ("Own checks on the final database of route_2"), where the
skew was 39.7 and 48.8 ps. The 27 slew misses left after the global route are on other nets,
up to 404 ps at u_snoop_filter.f2_op[120], for the global route stage's
repair.

Not checked
-----------

The sign-off's clocks and electrical checks did not run on this database
(``extraction found no routed net``), so they wait for a routed layout. Port
buffers were counted on the database with a script that lists the same 27
ports as the sign-off does on route_2. No later stage has run, so it is not
known whether the later repairs keep every pin buffer. Setup closed at
-2.2 ps, which the global route stage repairs with its margin of 5 ps. Shift
and capture timing and the scan shift simulation were not run. The worst
clock gate CLK pin (_202481__clone_17, on a tap net of 24 loads over
36 x 31 um) read 181 ps at SS after a global route, against 122 ps on cts_5.
The sign-off's slew check does not count clock gate CLK pins.
