Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Every fault below was shown with a failing case, and the plan was corrected. Rows R1 to
R15 come from the first review, C1 to C5 from a second reading of the corrected plan, and M1 to M8
from the Murphi models of the filter protocol and pipeline
(``make -C models model``, with the replays of each counterexample in ``make -C models findings``).
Rows S1 to S7 were found later by simulating the RTL with legal input, and each has a directed
test that failed on the RTL before its repair. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The model answers a forwarded snoop and then requests the same line. The request crosses
       in its own egress queue, passes the filter first, and the response then sets the way to I
       while the host grants the line.
     - high
     - A model request or eviction for a line with a forwarded snoop outstanding waits until the
       response has passed the filter.
     - +test=order, message model
   * - R2
     - A dirty eviction sets the way to I while its write-back waits for request credits, and a
       host snoop is answered as a miss.
     - high
     - State L from the eviction or back-invalidation until the write-back has been sent.
     - +test=writeback, message model
   * - R3
     - A request in a full set goes to the host before its victim is freed, and a snoop of the new
       line misses.
     - high
     - The request is held until the allocation completes, and the victim is marked L.
     - +test=writeback, message model
   * - R4
     - A snoop overtakes an older grant on its way to the model, which answers that it holds
       nothing.
     - medium
     - A snoop, BI_INV or FLUSH reaches the model after every older response, and the model takes
       etx in its order across the snoop and response channels.
     - +test=order, message model
   * - R5
     - A stream of reads and write-backs needs more filter port operations than the flit rate
       allows.
     - medium
     - Port operations per message are stated, one operation every cycle without bubbles, and
       the flit rate is claimed for a stated mix.
     - +test=workload, pipeline model
   * - R6
     - Two headers of one channel in a beat step a Gray pointer by two.
     - high
     - Two lanes per queue, each with its own Gray pointers.
     - +test=slow_emu, +test=order, +test=pipeline, sign-off checks (crossings)
   * - R7
     - An emulator reset holds the link side not ready and leaves snoops unanswered.
     - high
     - The link side stays ready, the cleared filter and the responder answer misses, and every
       dropped header returns its credit.
     - +test=reset_emu
   * - R8
     - With the snoop queue full of forwarded snoops, misses wait for a stalled model.
     - medium
     - Forwarded snoops leave the pipeline into responder entries, and snoop credits count them.
     - +test=stalled_model
   * - R9
     - The controller's own clock gate passes two or three extra pulses after capture.
     - medium
     - The controller's gate has its test enable tied low.
     - scripts/occ_sim.sh
   * - R10
     - A port accepts beats for one or two edges after its reset is asserted.
     - medium
     - The valid and ready flops of each port are cleared asynchronously by the reset.
     - +test=reset_link, +test=reset_emu, +test=reset_cfg
   * - R11
     - The capture path through the controller and a tree of this size exceed the 350 ps
       insertion delay.
     - high
     - One multiplexer on the functional path, the controller budgeted at 100 ps and the tree at
       240 ps.
     - clock-tree report (trial and routed, func and capture)
   * - R12
     - The tag compare sat in the cycle of the macro read.
     - high
     - Pipeline F0 to F3 with the compare in F2 and a bypass into every stage.
     - pipeline model, +test=pipeline, +test=miss_latency
   * - R13
     - The link_clk pin and its controller fell on the filter macros' blockage.
     - medium
     - A band of rows along the west edge holds the port registers and the controller.
     - floorplan check
   * - R14
     - IR drop was judged at a corner other than SS.
     - medium
     - Power and drop are judged at SS. A share below 3% was not taken, because the block has one
       level.
     - sign-off checks (IR drop)
   * - R15
     - The register block's single chain cannot be within 5% of the mean chain length.
     - low
     - No chain longer than 105% of the mean.
     - floorplan check (chains), scan shift simulation
   * - C1
     - A link reset alone clears the filter while the model still holds a modified line, and a
       later snoop of that line misses.
     - high
     - FLUSH is sent first after a link reset, and every snoop that misses is forwarded until
       FLUSH_ACK passes the filter.
     - +test=reset_link, message model (link reset)
   * - C2
     - A snoop that hits L waits for a write-back that needs a request credit, while the host
       returns request credits only after its snoop completes.
     - high
     - The snoop is answered with the write-back's data and the write-back is sent as
       CLEAN_EVICT, or the answer follows the write-back if it has started.
     - +test=writeback, message model (strict host, and with a link reset)
   * - C3
     - A snoop crosses a model request for the same line, the model answers RSP_I, the way goes to
       I and the host then grants the line.
     - high
     - Request tracker. A tracked line keeps its state on a snoop response and is never a victim.
     - +test=order, +test=pipeline, message model
   * - C4
     - Credit counts disagree after a reset of one domain.
     - medium
     - Credits restart per port, and dropped headers are credited on the port that was not reset.
     - +test=reset_link, +test=reset_emu
   * - C5
     - Port delays were timed against the block's own mean clock arrival instead of the
       neighbours' 350 ps insertion delay.
     - medium
     - The west and east port delays add the neighbours' latency less the block's mean clock
       arrival (350 ps at SS, at most 245 ps at FF), clamped so that no delay is easier than its budget.
     - constraints of each mode, ``signoff run --early`` (sdc), sign-off timing after routing
   * - M1
     - A snoop response overtakes the model's own older DIRTY_EVICT of the line, and the host
       reads memory while the data is still in the egress queue.
     - high
     - The model answers a snoop of a line whose DIRTY_EVICT it has sent, and whose GO_WB has not
       arrived, with RSP_I and the data, and a DIRTY_EVICT that then finds its line I outside
       recovery is sent as CLEAN_EVICT. The message model also needs rules that the interface
       specification did not give. The BI_ACK carries the data too, and only the first
       answer carries it. In recovery, a DIRTY_EVICT of a line whose data an answer has carried
       is sent as CLEAN_EVICT, and a write-back's way stays L until its GO_WB.
     - message model, +test=writeback (snoop and BI_INV forms), +test=reset_link (a flush
       write-back overtaken by an answer leaves as CLEAN_EVICT, a full table of marks, a late
       answer just ahead of its line's write-back, and a recovery write-back's way held L until
       its GO_WB). With the marking rule of M8 no snoop waits for the table, and the bench checks
       that all 16 snoops of its table-of-marks step pass.
   * - M2
     - An eviction overtakes the model's own snoop response for the line.
     - medium
     - The wait of R1 covers evictions.
     - +test=order, message model
   * - M3
     - A snoop response turns a victim's L way back to I during its back-invalidation.
     - high
     - A response never changes an L way. With a write-back pending it is answered from the
       write-back.
     - +test=writeback, message model
   * - M4
     - A snoop hits a victim before BI_ACK, with no write-back to answer from, and the host
       writes while the model still holds the line.
     - high
     - Such a snoop is forwarded.
     - +test=writeback, message model
   * - M5
     - A BI_ACK waits for room behind requests that wait for request credits, and the snoop
       responses behind it wait too.
     - medium
     - One place in the packer for the back-invalidation's write-back, and one back-invalidation
       open at a time. Shown by reasoning, not reached at the model sizes.
     - +test=writeback, when its reads fill the request output (the run reports it)
   * - M6
     - A row write built from the row that its own lookup read overwrites the previous
       operation's update of the set.
     - high
     - The write is built from the newest row, bypassed from F3 into F1, F2 and F3 of the same
       set, with the hit vector patched without a compare.
     - pipeline model, +test=pipeline
   * - M7
     - A request that waits in F3 lets a younger request pass, and requests reach the host out of
       order.
     - high
     - A waiting or held request squashes the younger requests in the pipeline, which are issued
       again in order.
     - pipeline model, +test=pipeline
   * - M8
     - In recovery a host snoop waits in the filter's input queue for room in the table of marks,
       and the marks are freed only when FLUSH_ACK passes. FLUSH_ACK waits behind a held request
       whose victim stays L until its GO_WB, or behind write-backs that need request credits. A
       host that completes a write-back only after its own snoop of the line, as the host of C2
       does, sends neither the GO_WB nor the credit while that snoop waits.
     - high
     - No snoop waits for the table. An answer with data marks its line only while a DIRTY_EVICT
       of that line waits ahead of the filter, and that DIRTY_EVICT frees the mark when it passes,
       so at most 10 of the 16 entries are in use (S7). The emulator receiver flags an answer written
       behind a queued DIRTY_EVICT of its line, because the two cross in separate queues.
     - message model (link reset, with the strict host and without it), +test=reset_link
   * - S1
     - A grant freed its read's tracker entry when it arrived on lrx, and an older snoop of the line
       that waited at the filter was then forwarded with the line untracked. The model, which did
       not hold the line yet, answered RSP_I and the way became I before the grant reached it.
     - high
     - A grant frees its entry only once every snoop that lrx took before the grant's last slot has
       been decided.
     - +test=order
   * - S2
     - A grant of a read that an emulator reset discarded freed the entry of a later read of the
       same line, which then became a victim while the host still held it.
     - high
     - A grant frees only the entry of the read with its txn and line. The host grants a read with
       the read's txn (interface specification, Opcodes).
     - +test=reset_emu
   * - S3
     - A read that ltx had sent before a link reset and that the host granted after it was not
       tracked, so a later snoop was answered RSP_I while the model owned the line.
     - high
     - The read stays in the request tracker across the link reset, and its line is placed in the
       table again after the reset, S or O by the read.
     - +test=reset_link
   * - S4
     - A link reset alone emptied the queues and line buffers of both directions, and erx took beats
       after the pin rose that were then dropped. An answer with data, a DIRTY_EVICT, a read and a
       grant were lost.
     - high
     - A link reset alone keeps the emulator side and the ingress queues. Every message that erx
       took and that ltx had not taken whole passes the filter again after the reset, and erx
       places are returned only when ltx has taken their message whole.
     - +test=reset_link, +test=slow_emu
   * - S5
     - A DIRTY_EVICT or read of a line left on ltx ahead of the model's earlier answer with the
       line's data, which waited for a snoop credit, so the host took the older data last.
     - high
     - A request, an eviction or a back-invalidation's write-back of a line leaves on ltx after
       every earlier answer of the model with data for that line.
     - +test=order
   * - S6
     - An answer with data that found its line L with the write-back not yet started left the
       write-back its data, and the host's write after the answer was overwritten.
     - high
     - The write-back is sent without data as CLEAN_EVICT, whether or not the answer carries data.
     - +test=reset_link
   * - S7
     - Marks that stayed until FLUSH_ACK filled the table, and a needed mark was refused, so a
       DIRTY_EVICT with stale data overwrote a host write.
     - medium
     - An answer marks its line only while the DIRTY_EVICT that it follows has not passed the
       filter, so every mark has its DIRTY_EVICT waiting ahead of the filter.
     - +test=reset_link
