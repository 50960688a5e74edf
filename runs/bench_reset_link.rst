Bench: the link-reset run on the repaired link reset
=====================================================

This bench is no longer the one on main. The link-reset run of
runs/link_reset_bench.rst replaced it. That run expects every replayed
message on ltx and tracks kept reads by their opcode, and it found a fault
of the RTL that this bench missed: a grant that lrx takes in the last cycle
or two before a link reset never reaches the request tracker. This bench
let a kept read's line be I, S or O, and took replayed messages as optional.

The link-reset run (``+test=reset_link``) was written for the link reset
that dropped what crossed the clock domains. On the RTL that keeps the
emulator side and replays egress messages it failed 35 checks on seed 1,
the first at 2595.6 ns ("erx took a beat during the link reset"), and the
mutants and coverage checks could not judge the bench while it failed.

Cause
-----

Three parts of the bench still followed the earlier link reset:

- the erx check expected erx to close during the reset;
- the host dropped the grants, held grants and GO_WBs that it owed at every
  link reset, and the model gave up its requests that had left on ltx, so
  the request tracker filled with reads kept across earlier resets that
  were never granted; a later read was then held, and STATUS.recovery
  stayed set;
- the reference filter cleared its request tracker at a link reset, so a
  line that the adapter placed again as S or O after the reset was
  expected to be I.

The run that checks the recovery marks also assumed that all eleven flush
write-backs reach erx while the host holds its GO_WBs. An erx place is now
returned only once ltx has taken its message whole, and the host returns no
request credit while it holds its GO_WBs, so only 3 of them reach erx
before the host's snoops.

Change
------

The interface specification (Opcodes) now states that the host grants every
read and completes every eviction that it took whole on ltx exactly once,
also across a link reset. The bench's host keeps what it owes, sends again
the responses that lrx had not taken whole (queued, presented and not
accepted, or a grant whose data slots were cut by the reset), and no longer
expects a grant cut short on etx. The model keeps its requests. The erx
check now fails where ``erx_ready`` falls during a link reset alone. The
reference filter keeps a read that ltx took whole and that is not granted,
with its line I, S or O until it is placed. The marks run waits for the
flush write-backs only while erx has request credits, and judges each by
its answer: one whose answer carried its data must leave as CLEAN_EVICT,
one that left before its snoop as DIRTY_EVICT with data, and no host write
may be overwritten.

Result
------

``signoff run signoff/csa.toml --only lock,design,bench,mutants,coverage``
on the bench of commit fbfd6ba, 8 jobs: all 18 runs pass (25.1 s of
simulation in all), lines 97.6% and branches 96.7%, mutants 90% (27 of
30, with 4 equivalent and 2 that hang counted as caught) and 90% in
control (18 of 20). The marks run reports::

  marks that stay until FLUSH_ACK: 3 of the 11 flush write-backs on erx before the snoops
  marks that stay until FLUSH_ACK: 10 of the 11 flush write-backs met an answer with their data

Seven of those answers met a write-back that was still in the model, and
each of those write-backs left as CLEAN_EVICT.

Survivors, not yet answered by a test:

====  =======  ============================================================
No.   Draw     Change
====  =======  ============================================================
11    all      ``rtl/csa.sv:428``, ``given_tag.queue == TAG_ESNP`` stuck at
               0 (the given event of the egress snoop queue)
23    all      ``rtl/csa_link_tx.sv:308``, bit 4 of a constant in
               ``resolve_tag``
33    all      ``rtl/csa_snoop_filter.sv:1597``, ``write_set ==
               request_held_set`` inverted (wake of the held request)
94    control  ``rtl/csa_snoop_filter.sv:1463``, bit 11 of the tracker's
               txn write
104   control  ``rtl/csa_snoop_filter.sv:1461``, ``insert_valid &&
               !insert_place`` stuck at 1 (the tracker's line write)
====  =======  ============================================================

Survivors 11 and 94 touch the replay and the txn match of grants, whose
directed runs do not yet reach a given snoop-channel answer replayed after a
link reset, or two reads of one line whose txns differ only in bit 11.
Every seed of the link-reset run gives the same trace (seeds 1 to 3 were
run), so its random phase does not widen with the seed.
