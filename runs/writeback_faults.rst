Bench: four write-back faults around answers and link resets
============================================================

Four faults let legal traffic lose a host write or end the protection of a
line that the model may hold modified. The first occurs in plain operation,
the other three after a link reset. Each has a directed case in the bench,
written from the interface specification, that fails on the RTL of 36007a5.
The four mends are in commits 3d3bda8, 50662bb and 948b076, merged with the
cases on main, and the interface specification states the repaired rules.

Write-back behind an answer of a kept way
-----------------------------------------

A DIRTY_EVICT that erx took before the model's RSP_I with the line's data
must leave as CLEAN_EVICT. The filter did so only when the DIRTY_EVICT
found no way of its line. A snoop decided while the model's RD_OWN of the
line was still tracked, or in recovery before a kept read's line was
placed again, keeps the way S or O, so the DIRTY_EVICT took the hit branch
and left with its data after the host had taken ownership and written the
line. The give that names it was also a registered event that reached only
the egress request queue's entry, a cycle after the answer's decision, so a
copy already staged or in F1 to F3 kept the flag it was read with.

Commit 3d3bda8 passes the give to the staged copy, to the request issued in
the same cycle and to the copies in F1 to F3, and a given or marked
DIRTY_EVICT that finds its line S or O now leaves as CLEAN_EVICT, the way
going to I, or to L until its GO_WB in recovery. With only the CLEAN_EVICT
change the case without reset still failed.

FLUSH_ACK of an earlier FLUSH
-----------------------------

Recovery ended when the FLUSH_ACK count reached the count of FLUSHes
written into the ingress snoop queue. The responder writes a reset's FLUSH
only once the host responses taken before the reset have left, so between
the reset and that write the count still named the earlier FLUSH, whose
answer then ended recovery. The counts were two bits wide and wrapped with
five FLUSHes owed. Commit 50662bb sets the awaited count while the link
reset lasts to the FLUSHes written so far plus one, which is the reset's own
FLUSH, since a reset drops a FLUSH issued and not yet written, and widens
the counts to 8 bits. The reference model had let any FLUSH_ACK end
recovery, so the bench could not see the fault, and it now follows the
rule.

Back-invalidation write-back after a link reset
-----------------------------------------------

A BI_ACK with data that no back-invalidation expects, because a link reset
took its back-invalidation out of the table, left as a DIRTY_EVICT that was
neither tracked nor listed. Its line was not held, so the model's answer
without data, or a snoop forwarded in recovery, overtook the write-back and
the host ended its snoop without the data.

Write-back sent before a link reset
-----------------------------------

The reset cleared the recovery write-back list, and nothing else kept a
write-back that ltx had sent whole and whose GO_WB had not arrived. A snoop
of its line in recovery found it I and was forwarded, and the model, which
answers the first snoop after its DIRTY_EVICT with data, returned data older
than the host's own write.

Commit 948b076 mends both. The eight-entry write-back list now records every
write-back that leaves with data (and a held CLEAN_EVICT), with a tag that
tells when ltx has taken it whole. Entries decided in recovery, and that of
a BI_ACK that no back-invalidation expects, hold their line L until the
GO_WB. At a link reset the entries that ltx had taken whole are kept and
start holding, and the others are dropped because they pass the filter
again. A snoop of a held line is answered RSP_I by the adapter, taking the
write-back's data if it has not yet started on ltx, and an answer of a held
line takes the data the same way. The GO_WB report of lrx no longer clears
at the reset, so a GO_WB taken at the reset edge still ends its entry. On
merging, the list's insert was widened to the CLEAN_EVICT that 3d3bda8
holds in recovery, which would otherwise have left its line L with no entry.

Cases
-----

======================================  ============  ===========================================================
case (run)                              RTL 36007a5   message
======================================  ============  ===========================================================
writeback_behind_kept_answer            fails         "write-back behind an answer of a kept way, round 0: the
(writeback, both runs)                                DIRTY_EVICT of line 0216420774 left as 04 with data,
                                                      expected CLEAN_EVICT", in rounds 0 to 2
flush_ack_across_reset (reset_link)     fails         "FLUSH_ACK taken on erx before a second link reset:
                                                      STATUS.recovery clear before the FLUSH of the second link
                                                      reset reached the model"
back_inval_writeback_at_reset           fails         "the host took the RSP_I of line 0b40ba98e0 holding version
(reset_link)                                          0 while the back-invalidation's write-back with version 1
                                                      was still inside", in both rounds
writeback_go_wb_after_reset             fails         "snoop response of line 1dac80fde2 brings version 1 after
(reset_link)                                          version 2, so the host loses the newer data"
======================================  ============  ===========================================================

With the four mends, ``signoff run --only design,bench`` passes all 18
runs, with 8 cycles per flit each way, 0.995 cycles per filter operation
and a 17-cycle snoop miss. The reset_link run passed on seeds 1 to 30 with
the FLUSH mend alone, and on seeds 2 to 9 with the list mend alone.

Mutants
-------

On ccfd0df the mutants check caught 27 of 30 mutants over all modules and
19 of 20 in control logic. The survivors were bit 19 of a recovery mark's
line stuck at 0, bit 2 of the write-back list's sent flags stuck at 1, the
wake of a held request on a table write of its set inverted, and the mark
inserted a cycle ahead for the same line left out. Commit 050a3a9 adds
four cases to the reset_link run, each checking what leaves on ltx:
write-backs held for credits at a link reset pass again with their data, a
mark freed by a CLEAN_EVICT leaves a second line whose tag differs in that
bit with its data, a write-back right behind a late answer is converted
and a later one of the same line keeps its data, and a held read goes on
within 200 cycles once its way is freed. Each failed with its mutant made
by hand, and the mutants check on 050a3a9 catches 30 of 30 and 20 of 20.

Not settled
-----------

- A DIRTY_EVICT now waits while more than five write-backs wait for their
  GO_WB, in and out of recovery, so a host that holds GO_WBs long slows the
  model's write-backs. The workload's rates did not change.
- A write-back that finds the list full is sent without an entry and holds
  nothing. The list keeps places for the back-invalidation's write-back and
  the decisions in flight, and no run filled it.
- Any BI_ACK that passes while a back-invalidation is open is taken as its
  answer, so a BI_ACK whose back-invalidation a link reset dropped could be
  taken for a later one. This was found by reading the RTL and was not
  simulated.
- The message model of the protocol still keeps the data of a DIRTY_EVICT
  that finds its line present.
- A given DIRTY_EVICT that finds no way in recovery leaves as CLEAN_EVICT
  without holding its line until its GO_WB. The model has then dropped the
  line, so a forwarded snoop of it is answered without data.
- The cases ran at the bench's HDR_QUEUE_DEPTH of 8. The mends were also
  run at a depth of 4 in copies of the bench, which are not kept.
