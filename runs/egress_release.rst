Egress release from registered done flags
=========================================

Cause
-----

Placement of main's RTL and flow (commit 03c4848) ended with setup at
-69.4 ps at SS in func mode, with ideal clocks::

   repair_timing: setup wns -579.8 to -69.4 ps, tns -346628 to -4083 ps in 1 rounds

Every one of the 167 failing endpoints started at the input port ltx_ready,
whose input delay is 450 ps. The worst path passed 15 cells, three of them
buffers, and ended at ``u_esnp_queue.read_addr_copy[9]``. ltx_ready reached
295 registers of the three egress queues, among them ``read_addr_copy``,
``take_gray``, ``take_bin``, ``read_bin``, ``g_read_sync``, ``entry_done``,
``entry_given`` and ``entry_given_freed``.

The packer reports a beat as taken by ltx (ltx_valid and ltx_ready) with the
queue places of the messages that end in it. A replaying queue released such
an entry in the same cycle: each done event was compared with the two
release positions, the result entered the release of the entry, and the
release stepped the read pointers, the take pointers, ``read_addr_copy`` on a
rewind and the Gray pointer that returns erx credits. The done and given
writes also compared their positions with the release.

Fix
---

A replaying queue releases only entries whose done flag is already
registered, so an entry leaves in the cycle after ltx takes its last slot.
The done writes no longer exclude the entries being released, since such an
entry is done already and the queue's assertion holds that no entry is
marked twice. The given writes keep their exclusion, which now reads the
registered flags only. ltx_ready then reaches only the done flags of the
egress queues, the packer's skid and port registers and eight clock gate
enables. The filter takes its events from the packer's registered copy and
had no path from ltx_ready before the change.

A link reset rewinds the egress queues from the release pointers in every
cycle of the reset (rd_rewind), and an entry whose done event arrived in the
last rewind cycle would be released only after the read pointers were set,
so it would be taken again. The shortest link reset holds link_rst for two
edges, which keeps the rewind for three cycles. ltx takes no beat from the
reset edge on, because ltx_valid is cleared asynchronously. A beat taken at
the edge before marks its entries done at that edge, and they are released
in the reset edge's cycle. The filter's last done event is that of a
FLUSH_ACK held in F3 at the reset edge, which arrives registered in the
second rewind cycle and is released in the third. A new assertion in the
queue holds that no done event arrives in the last cycle of a rewind.

A probe bound into the three egress queues for these runs (not kept in the
repository) listed every done event from four cycles before a rewind to its
end, and checked in the first cycle after the rewind that each such entry
had been released:

==========================  ============  ===================================  ========
run                         rewinds of    done events near or in them          released
                            each queue
==========================  ============  ===================================  ========
reset_link, seeds 1 to 4    64            4, marked 1 to 3 cycles before the   4
                                          reset edge
slow_emu (``+emu_ns=4``)    4             0                                    0
reset_emu (``+seed=34``)    11            21, from 3 cycles before the rewind  21
                                          to 34 cycles into it
==========================  ============  ===================================  ========

On seed 2 of reset_link an ersp entry was marked done at the edge before the
reset edge and released in the reset edge's cycle. The shortest rewind seen
was four cycles (slow_emu's link reset of one cycle). In an emulator reset,
ltx keeps sending while the egress queues are rewound, so done events arrive
inside the rewind, among them one in the cycle before it and one in its
first cycle. No assertion failed in any run.

Results
-------

The bench was built with Verilator 5.046 at -O0 with the sign-off's cell
models and ``--assert``, and run as ``bench +verilator+seed+1 +test=NAME
+period_ns=1`` with design.json's plusargs, on main and on the change.

==============================  ===============  ===============
run                             main             change
==============================  ===============  ===============
every run but reset_link        pass             pass
reset_link                      34 checks fail   29 checks fail
workload egress, seed 1         8.00             8.00
workload egress, seed 2         8.00             **8.02**
workload egress, seed 3         8.00             8.00
workload egress, seed 4         8.00             8.00
workload egress, seeds 5 to 8   8.02 on seed 5   8.02 on seeds 5
                                                 and 8
==============================  ===============  ===============

The sign-off's design and bench groups pass 17 of 18 bench items on both,
with reset_link open and the workload's egress figure at 8 (seed 1). The
failures of reset_link are of the same kinds on both, such as
STATUS.recovery staying set and reads kept across a link reset that are
never granted. At seed 2 the egress side sends 499 flits in the 4,000-cycle
window instead of 500. The release a cycle later lengthens the erx credit
loop by one cycle, as the queues of 10 places without the same-cycle release
did in the run record of the link reset replay (8.02 on seed 2).

Placement (``make place``, three threads), SS, func, ideal clocks:

==============================  ==============  ==============
figure                          03c4848         change
==============================  ==============  ==============
setup WNS                       -69.4 ps        +29.7 ps
setup TNS                       -4,083 ps       0 ps
failing endpoints               167             0
worst path from ltx_ready       -69.4 ps, 15    +31.0 ps, 5
                                cells           cells
hold WNS (FF)                   +9.7 ps         +10.0 ps
design area                     24,602 um2      24,591 um2
==============================  ==============  ==============

The worst path now runs inside the snoop responder, from
``u_snoop_filter.u_responder.head_code[1]`` to ``head_code[3]`` (25 cells,
14 of them buffers), at +29.7 ps. The worst path from ltx_ready ends at
``u_ereq_queue.entry_done[8]``. Capture mode also gives +29.7 ps.

Not checked
-----------

The clock tree and global route were not run on the change. The bench does
not drive a three-cycle rewind, so that case rests on the reasoning above
and the assertion. The egress rate misses 8.00 on seed 2.
