Link reset: replay of egress messages and the depth of the egress queues
=========================================================================

A link reset alone used to drop every message that erx had taken and that
was still inside the adapter: the emulator side was cleared through the
crossing-reset handshake, and what the filter and the packer held was reset
with the link domain. The interface specification (Resets, link_rst_n
alone) now asks that no such message is lost. Keeping the egress queues
alone is not enough, since a message that the filter or the packer has taken
has already left its queue. Two ways were measured with the bench's
workload run, which gives the egress rate (target: 8.0 link cycles per flit
at most).

Replay from the egress queues
-----------------------------

Each egress queue entry stays until ltx has taken the beat with its
message's last slot, or the filter has consumed it (FLUSH_ACK). The packer
carries, with each beat, the queue places of the messages that end in it,
and releases them when ltx takes the beat. After a link reset the filter
takes every entry not yet released again, in recovery. The erx credit of an
entry then comes back only after the packer has sent its message, so an
egress queue of 8 places now covers the filter and the packer's wait for
ltx credits as well.

========================================  ==========  ==========  ==========  ==========
egress rate, cycles per flit               seed 1      seed 2      seed 3      seed 4
========================================  ==========  ==========  ==========  ==========
release 1.2 RTL (queues of 8)              8.00        8.00        8.00        8.00
replay, queues of 8                        8.05        8.05        8.03        not run
replay, queues of 8, release a cycle       8.05        not run     not run     not run
earlier (from ltx_ready, unregistered)
replay, queues of 10                       8.00        8.02        8.00        not run
replay, queues of 12                       8.00        not run     not run     not run
replay on the merged repairs, queues of    8.00        8.00        8.00        8.00
10, release from ltx_ready
========================================  ==========  ==========  ==========  ==========

The first five rows are scratch copies of the replay alone on the RTL of
release 1.2; the last row is the RTL as committed, with the bench's erx
places set to 10. Giving the model's messages priority over the adapter's
own answers in the packer left the rate at 8.02 to 8.06, so the loss is one
of erx credits, not of the packer's order. The ingress rate of the last row
is 8.00 on seeds 1, 2 and 4 and 8.02 on seed 3.

Holding the packer's places instead
-----------------------------------

The other way keeps the filter's and the packer's copies of each message
across the reset, and frees a packer place only once ltx has taken its
message. A scratch copy that returned the packer's places six cycles later,
as that would, gave a filter rate of 1.080 and 1.083 cycles per operation on
seeds 1 and 2 (target: 1.0), because the answer places then also cover the
beats on their way to ltx. Restoring it needs more answer places than the
packer's power-of-two pointers allow short of 16, about twice the storage of
two more places in each egress queue. This way was not built.

Decision
--------

Replay from the egress queues, with ``HDR_QUEUE_DEPTH`` + 2 places in each.
The cost is area: the floorplan of synthesis of the repaired RTL with replay
counts 18,836.4 um2 of scan-ready cells and taps, a starting utilization of
57.4%, against 18,072.4 um2 (55.4%) for the repairs without replay and
17,130.9 um2 (53.0%) for the RTL of release 1.2, in the same outline. The
starting utilization therefore misses 53 +/- 1%.

Not checked
-----------

The replay is not in the Murphi message model, which takes a link reset only
where no message is on its way. No layout has been run on this RTL.
