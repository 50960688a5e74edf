Interface of the coherent-link speed adapter
============================================

The adapter ``csa`` terminates one port of a symmetric coherence link on its
west edge and feeds the emulator transport on its east edge. A model of the
device runs behind the emulator transport and caches lines of host memory.
The adapter keeps a snoop filter of the lines that the model may hold, answers
host snoops that miss the filter or hit a clean line itself, and forwards the
rest to the model. This document gives everything that is seen at the ports and
registers, fully enough to verify the block from.

Ports
-----

Every input and output is registered inside the block, and no combinational
path runs from an input to an output. Each data port moves one beat per clock
when valid and ready are both high.

West edge, link layer (``link_clk``)

============== ===== ======= =====================================================
Port           Dir   Width   Meaning
============== ===== ======= =====================================================
link_clk       in    1       link clock, 1.0 GHz
link_rst_n     in    1       link domain reset, active low, asynchronous assert
lrx_valid      in    1       a beat is offered on lrx_data
lrx_ready      out   1       the adapter accepts the beat
lrx_data       in    256     two slots: slot 0 in bits 127:0, slot 1 in 255:128
lrx_slot       in    6       slot types: slot 0 in bits 2:0, slot 1 in 5:3
lrx_first      in    1       the beat is the first of a flit
lrx_crd        out   8       credits returned to the link partner
ltx_valid      out   1       a beat is offered on ltx_data
ltx_ready      in    1       the link partner accepts the beat
ltx_data       out   256     two slots, as on lrx_data
ltx_slot       out   6       slot types, as on lrx_slot
ltx_first      out   1       the beat is the first of a flit
ltx_crd        in    8       credits granted by the link partner
============== ===== ======= =====================================================

East edge, emulator transport (``emu_clk``)

============== ===== ======= =====================================================
Port           Dir   Width   Meaning
============== ===== ======= =====================================================
emu_clk        in    1       emulator clock, 250 MHz to 1.0 GHz
emu_rst_n      in    1       emulator domain reset, active low, asynchronous assert
erx_valid      in    1       a beat is offered by the emulator
erx_ready      out   1       the adapter accepts the beat
erx_data       in    256     two slots, as on lrx_data
erx_slot       in    6       slot types, as on lrx_slot
erx_crd        out   8       credits returned to the emulator
etx_valid      out   1       a beat is offered to the emulator
etx_ready      in    1       the emulator accepts the beat
etx_data       out   256     two slots
etx_slot       out   6       slot types
etx_crd        in    8       credits granted by the emulator
============== ===== ======= =====================================================

North edge, configuration (``cfg_clk``, AXI4-Lite)

============== ===== ======= =====================================================
Port           Dir   Width   Meaning
============== ===== ======= =====================================================
cfg_clk        in    1       register clock, 500 MHz, link_clk divided by two
cfg_rst_n      in    1       register domain reset, active low
csr_awvalid    in    1       write address valid
csr_awready    out   1       write address ready
csr_awaddr     in    12      write byte address
csr_wvalid     in    1       write data valid
csr_wready     out   1       write data ready
csr_wdata      in    32      write data
csr_wstrb      in    4       write byte strobes
csr_bvalid     out   1       write response valid
csr_bready     in    1       write response ready
csr_bresp      out   2       write response
csr_arvalid    in    1       read address valid
csr_arready    out   1       read address ready
csr_araddr     in    12      read byte address
csr_rvalid     out   1       read data valid
csr_rready     in    1       read data ready
csr_rdata      out   32      read data
csr_rresp      out   2       read response
csr_irq        out   1       interrupt, level, active high
============== ===== ======= =====================================================

South edge, test (``test_clk``)

============== ===== ======= =====================================================
Port           Dir   Width   Meaning
============== ===== ======= =====================================================
test_clk       in    1       tester clock, 100 MHz
test_mode      in    1       0 in functional mode, 1 in shift and capture
scan_en        in    1       scan shift enable
scan_in        in    32      scan chain inputs
scan_out       out   32      scan chain outputs, tied low until the chains are stitched
============== ===== ======= =====================================================

``test_mode`` and ``scan_en`` are held low in functional mode. In capture mode
``test_mode`` is high and the fall of ``scan_en`` starts one launch and one
capture pulse of ``link_clk`` and ``emu_clk`` (see the plan, Clocks).

Slots and beats
---------------

A beat carries two 16-byte slots. A flit on the link is eight consecutive
beats, and ``lrx_first`` and ``ltx_first`` mark its first beat. The east port
carries beats without flits. Slot types are:

===== ============ ===================================================
Code  Type         Contents
===== ============ ===================================================
0     empty        nothing; the slot's data is ignored
1     request      a header on the request channel
2     snoop        a header on the snoop channel
3     response     a header on the response channel
4     data         one quarter of a 64-byte line
5-7   reserved     dropped, and recorded in STATUS.bad_slot
===== ============ ===================================================

A header whose data flag is set is followed by exactly four data slots, in
order (bytes 0 to 15 of the line first), in the slots directly after it. They
may cross a beat or flit boundary, but no other slot comes between them. Slot 0
of a beat comes before slot 1. A data slot that no header announces is
dropped and recorded in STATUS.bad_slot.

The three channels are named alike in both directions. On the link, the
request channel carries the model's requests and evictions outwards and the
host's requests to the model's memory inwards; the snoop channel carries host
snoops inwards and snoop responses outwards; the response channel carries
grants and completions inwards and the model's responses to host requests
outwards. The east port carries the same channels, with the adapter's own
back-invalidation and flush messages added on the snoop channel towards the
model.

Header format
~~~~~~~~~~~~~

========= ======= ===================================================
Bits      Field   Meaning
========= ======= ===================================================
7:0       opcode  message, below
19:8      txn     transaction identifier
63:20     addr    physical address bits 43:0
64        data    four data slots follow
127:65    attr    attributes, carried unchanged
========= ======= ===================================================

The snoop filter indexes a set with addr bits 13:6 and compares addr bits 43:14
as the tag. Address bits 5:0 are carried but not compared.

Opcodes
~~~~~~~

=========== ====== ========= ======= =================================================
Name        Code   Channel   From    Meaning
=========== ====== ========= ======= =================================================
RD_SHARED   0x01   request   model   read a line to hold it clean and shared
RD_OWN      0x02   request   model   read a line to own it (it may then be written)
CLEAN_EVICT 0x03   request   model   the model has dropped an unmodified line
DIRTY_EVICT 0x04   request   model   the model writes back a modified line (data)
FLUSH_ACK   0x05   request   model   the model has written back and dropped every line
SNP_INV     0x41   snoop     host    give up the line; return it if modified
SNP_DATA    0x42   snoop     host    keep at most a shared copy; return it if modified
SNP_CUR     0x43   snoop     host    return the line if modified; keep its state
BI_INV      0x48   snoop     adapter back-invalidation: give up the line
FLUSH       0x49   snoop     adapter write back and drop every line
RSP_I       0x51   snoop     model   snoop done, the model holds no copy
RSP_S       0x52   snoop     model   snoop done, the model holds a shared copy
RSP_O       0x53   snoop     model   snoop done, the model still owns the line
BI_ACK      0x58   snoop     model   back-invalidation done (data if modified)
GO_S        0x61   response  host    grant of a shared line (data)
GO_O        0x62   response  host    grant of an owned line (data)
GO_WB       0x63   response  host    completion of an eviction
=========== ====== ========= ======= =================================================

Any other opcode on the request or response channel is passed through
unchanged in its direction, and the snoop filter takes no action on it. Any
other opcode from the host on the snoop channel is treated as SNP_INV. A snoop
response from the model carries the host snoop's txn and addr, and the data
flag where the model returns the line. The host grants a read with a GO_S or
GO_O that carries the read's txn and addr. It grants every read and
completes every eviction that it took whole on ltx exactly once, also one
that it took before a link reset. The adapter's own snoop answers
(RSP_I and RSP_S) carry the snoop's txn and addr, attr zero and no data. FLUSH
and BI_INV carry txn zero. BI_INV and FLUSH_ACK never leave on the link.

Credits
-------

Each side sends a header or a line only against a credit from the other side.
A header costs one credit of its channel, and a header with data costs one
line credit as well. Credits are returned as counts in each cycle:

======== ============ ========================================================
Bits     Credit       Counts
======== ============ ========================================================
1:0      request      headers of the request channel, 0 to 2 this cycle
3:2      snoop        headers of the snoop channel, 0 to 2 this cycle
5:4      response     headers of the response channel, 0 to 2 this cycle
7:6      line         lines, 0 to 2 this cycle
======== ============ ========================================================

The adapter's receive resources, advertised after each reset of the port's
domain, are:

=============== ======================= =====================================
Port, credit    Places                  Returned when
=============== ======================= =====================================
lrx request     ``HDR_QUEUE_DEPTH``     the header leaves its queue on etx
lrx snoop       16                      the filter answers the snoop, or the
                                        model's response to it passes the
                                        filter
lrx response    ``HDR_QUEUE_DEPTH``     the header leaves its queue on etx
lrx line        64                      the line's last slot has left on etx
erx request     ``HDR_QUEUE_DEPTH`` + 6 ltx takes the message's last slot, or
                                        the filter consumes it (FLUSH_ACK)
erx snoop       ``HDR_QUEUE_DEPTH`` + 6 ltx takes the message's last slot
erx response    ``HDR_QUEUE_DEPTH`` + 6 ltx takes the message's last slot
erx line        64                      ltx takes the line's last slot
=============== ======================= =====================================

``HDR_QUEUE_DEPTH`` is 8 in the delivered design (see the plan, Sizes). A
message from the model keeps its erx places until it has left whole, so that
a link reset loses none (see Resets).

Credit restart. When a domain's reset is asserted, both ends of that domain's
port set their credit counts to zero. After the reset ends, the adapter
returns every place of that port's resources on its credit output, at most two
of each kind a cycle, and the partner returns every place of its own in the
same way. Headers and lines that a reset of the other domain drops are credited
back on the port that was not reset, so its counts stay exact. A partner must
never send more than it has credits for, and the adapter never does.

Snoop filter behaviour
----------------------

The filter holds, for each of 256 sets, four ways of a 30-bit tag and a state:

===== ========== ===========================================================
State Name       Meaning
===== ========== ===========================================================
I     invalid    the model does not hold the line
S     shared     the model may hold a clean shared copy
O     owned      the model may hold the line, clean or modified
L     leaving    the line is being written back; the write-back is inside
                 the adapter
===== ========== ===========================================================

Host snoops
~~~~~~~~~~~

==================== ================================================================
Filter state         Action
==================== ================================================================
I                    answered RSP_I by the adapter (forwarded during recovery)
S, SNP_CUR or        answered RSP_S by the adapter
SNP_DATA
S, SNP_INV           forwarded to the model
O                    forwarded to the model
L                    answered from the write-back: see below
==================== ================================================================

A snoop that hits an L line is answered RSP_I with the line's data, taken from
the pending write-back, and that write-back is then sent without data as a
CLEAN_EVICT. Its way stays L until the CLEAN_EVICT has been sent.
If the write-back has already started on ltx, the snoop is
answered RSP_I without data after the write-back's last data slot has been
sent. Such a snoop never waits for a request credit. A snoop of a line that is
L because its back-invalidation is still waiting for BI_ACK has no write-back
to answer from yet, so it is forwarded to the model, which receives it after
the BI_INV.

A message has started on ltx once the packer has placed its header in an
outgoing beat, and has been sent once its last slot is placed. Placed beats, at
most five with the one in the ltx port register, wait while ltx_ready is low.
ltx has taken a message whole once it has accepted the beat with its last slot.

A forwarded snoop is sent to the model unchanged, and the model's response is
sent to the host unchanged, with its data if any. This holds also for the answer to a snoop that was
delivered before a link reset, so that no modified line is lost. When the response passes the
filter, the way takes the state that the response names (RSP_I to I, RSP_S to
S, RSP_O to O), except where a model request for the same line was in the
request tracker when the snoop was forwarded; the way then keeps its state. A
response never changes a way in L. If that way's write-back is still inside
the adapter and has not started on ltx, a response without data is sent as
RSP_I with the write-back's data, and the write-back is sent without data as
CLEAN_EVICT; if it has started, the response is sent after its last data slot.
A response with data is sent unchanged, and a write-back of its way that erx
took before it is sent as CLEAN_EVICT in the same way, because the model
cannot write a line after its DIRTY_EVICT and both carry the same data. A
write-back that erx took after the response leaves after it (see Ordering
rules).
A response to a snoop that was forwarded while its line was L for an open
back-invalidation takes the BI_ACK's write-back in the same way if that BI_ACK
has passed the filter by the time the response reaches the head of the
packer's answers, and is otherwise sent unchanged.

A snoop response can overtake the model's own older DIRTY_EVICT of the same
line, because the two travel in different egress queues. The model therefore
answers the first snoop or BI_INV of a line whose DIRTY_EVICT it has sent, and
whose GO_WB it has not yet received, with RSP_I or BI_ACK and the line's data;
later answers for that line carry no data. When such a DIRTY_EVICT then passes
the filter after the answer, its data has already gone with the answer, so it
is sent without data as CLEAN_EVICT. If the answer's snoop kept the way S or
O for a read in the request tracker, the DIRTY_EVICT takes the way to I, and
in recovery to L until its GO_WB. One that finds its line I outside recovery
is always sent as CLEAN_EVICT.

In recovery the table does not show whether an answer has carried a line's
data. The adapter therefore marks a line whose data a model answer carried
while a DIRTY_EVICT of that line, sent before the answer, has not yet passed
the filter, and sends that DIRTY_EVICT as CLEAN_EVICT. The rules of the marks
are these.

- An RSP_I, RSP_S or BI_ACK with data that passes the filter in recovery
  marks its line if a DIRTY_EVICT of the line is still waiting ahead of the
  filter, in the egress request queue or among the filter's staged requests
  (the held request included). The same holds for a BI_ACK that no open
  back-invalidation expects. An RSP_O with data marks nothing, because the
  model still owns the line and can write it again, so that a later
  DIRTY_EVICT carries newer data.
- A mark turns the DIRTY_EVICT into a CLEAN_EVICT, whether it finds no way
  of its line or finds its line S or O. Erx took it before the marked answer,
  and the model cannot write a line after its DIRTY_EVICT, so it carries no
  newer data than the answer. An RD_OWN that takes the line again follows it
  on erx and passes the filter after it.
- The DIRTY_EVICT of a marked line frees the mark when it passes the filter.
  The end of recovery and a link or emulator reset clear every mark.
- The answer and the DIRTY_EVICT reach the filter through separate queues.
  When the answer is in F1, the filter compares its line with every
  DIRTY_EVICT still in the egress request queue and with its staged
  requests. A DIRTY_EVICT that passes the filter ahead of the answer is not
  counted.
- The marks are held in a table of 16 entries, and no snoop waits for it.
  A model has at most one DIRTY_EVICT of a line outstanding, and the line of
  every mark has one waiting in the egress request queue or among the
  staged requests. Each of them holds one of the ``HDR_QUEUE_DEPTH`` + 6 erx
  request places until ltx has taken it whole, so at most 14 entries are in
  use in the delivered design.

A DIRTY_EVICT that waits ahead of the filter cannot pass before the answer of
its line. For an answer to a forwarded snoop the snoop's responder entry holds
it, and for a BI_ACK the victim's way in L. The answer to a snoop delivered
before a link reset has neither, so a DIRTY_EVICT that erx took before it can
pass first. The answer then marks nothing and finds its line L, which is
handled as for any response.

Every write-back that passes the filter with its data enters a list of 8
entries, and leaves it when a GO_WB of the same line (addr 43:6, any txn)
arrives on lrx. An entry may hold its line until then, so that a later snoop
cannot fetch the old data from the model. These entries hold their lines:

- a write-back decided in recovery, that is a DIRTY_EVICT that finds a way or
  allocates L, or the data of the open back-invalidation. Its way also stays
  L until the GO_WB.
- the data of a BI_ACK that no open back-invalidation expects, in or out of
  recovery (see Model requests and evictions).
- after a link reset, every write-back whose entry was in the list at the
  reset and which ltx had taken whole. The entries of the other write-backs
  are dropped at the reset, since those write-backs pass the filter again.

A held line stays held until its GO_WB, also where recovery ends before it and
where an answer took the write-back's data, so that it was sent as
CLEAN_EVICT. While the line is held, a host snoop of it is answered by the
adapter as for a line in L, with the write-back's data if the write-back is
still inside the adapter and has not started on ltx, and otherwise RSP_I
without data. This holds also in recovery and while the table is cleared, and
also where the table holds no way of the line. A model response of a held line
takes the write-back's data in the same way, and a model request of the line
waits. A DIRTY_EVICT waits, with the requests behind it, while more than 5
entries are in use. The count lags the decisions by a cycle, so a seventh can
pass, and the eighth entry is kept for the back-invalidation's write-back. A
write-back that finds no entry free is sent without one and holds nothing.

Model requests and evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= =========================== ===========================================
Request       Line not in the filter      Line in the filter
============= =========================== ===========================================
RD_SHARED     allocate a way as S         S stays S, O stays O
RD_OWN        allocate a way as O         becomes O
CLEAN_EVICT   no change                   becomes I
DIRTY_EVICT   allocate a way as L in      becomes L, or I if an answer carried
              recovery; otherwise sent    its data outside recovery
              as CLEAN_EVICT
FLUSH_ACK     ends recovery if it answers ends recovery if it answers the last
              the last link reset's FLUSH link reset's FLUSH
============= =========================== ===========================================

Every request and eviction is sent to the host on the ltx request channel in
the order in which the model sent it, except FLUSH_ACK, which is consumed.
RD_SHARED and RD_OWN enter the request tracker (16 entries) when they pass the
filter. A read leaves it once a GO_S or GO_O with the read's txn and line
address (addr 43:6) has arrived on lrx and the filter has answered or forwarded
every host snoop that lrx took before the grant's last slot, apart from those
that a link reset dropped. A snoop that the
filter decides while the entry is still there sees the line as tracked. A read
that finds all 16 entries in use waits, with the requests behind it, until a
grant frees one. A request for a line in state L waits until the line has
become I.

An allocation takes a way in state I. With none, the filter chooses a victim
way that is neither L nor a line in the request tracker, marks it L, sends
BI_INV for it to the model, and holds the request. The model answers with
BI_ACK. With data, the line is sent to the host as a DIRTY_EVICT carrying the
BI_ACK's txn, and stays L until that write-back has been sent; without data, it
is sent as a CLEAN_EVICT and the way becomes I at once. The held request then
takes exactly that way. If every way is L or tracked, the request waits. Only
one request is held and one back-invalidation is open at a time, and later
requests wait behind it, in order. The back-invalidation's write-back has a
place of its own in the packer, outside the request output, so a BI_ACK never
waits for a request credit. Snoops and responses never wait behind a request.

A BI_ACK with data that no open back-invalidation expects, because a link
reset took its back-invalidation, is sent as a DIRTY_EVICT with its txn, and
its line is held until its GO_WB (see Host snoops). If its line is already in
the list of write-backs or in state L, another write-back of the line carries
the same data, and the BI_ACK is sent without data as CLEAN_EVICT.

A DIRTY_EVICT decided outside recovery stays L until its last data slot has
been sent on ltx, and the way then becomes I.

Ordering rules
~~~~~~~~~~~~~~

* A snoop, back-invalidation or FLUSH is delivered to the model only after
  every response that the adapter received on lrx before it.
* A model request or eviction for a line with a forwarded snoop outstanding
  waits until the model's response to that snoop has passed the filter. One
  that erx took after an answer of the model with data for its line, such as
  the answer to a snoop delivered before a link reset, waits until that
  answer has passed the filter. FLUSH_ACK never waits.
* Requests and evictions leave on ltx in the order in which the model sent
  them. Responses leave in the order in which the model sent them. A request,
  an eviction or a back-invalidation's write-back of a line leaves after every
  answer of the model with data for that line that erx took before it, and no
  answer waits for a request credit. Other opcodes of the request channel are
  not held for answers, and their order against them is free. The order
  between channels is otherwise free.
* The adapter's own answers to snoops leave in the order in which the snoops
  arrived, among themselves. Forwarded snoops are answered in the order in
  which the model answers them.
* Requests and responses of the host leave on etx in their order of arrival,
  each channel on its own. The order between channels on etx is free, apart
  from the first rule.

What the model must do
~~~~~~~~~~~~~~~~~~~~~~

The model answers every snoop, BI_INV and FLUSH without waiting for any of its
own requests. It keeps at most one request outstanding for a line, and takes
a message of the etx snoop channel only after every response that arrived on
etx before it. On FLUSH it sends DIRTY_EVICT for each modified line, drops
every other line, sends no new request, and then sends FLUSH_ACK on its
request channel. A request that it sent before FLUSH arrived may still be
granted, and that line is tracked as usual. A GO_WB that answers a write-back
of a back-invalidated line is delivered to the model, which drops it. The
host takes the data of a write-back in its order of arrival on the link,
before a snoop response that arrives after it.

Snoop responder and timer
~~~~~~~~~~~~~~~~~~~~~~~~~

A forwarded snoop holds one of 16 responder entries until its response passes
the filter. Each entry counts link cycles from the cycle in which it was
filled. A forwarded snoop of an O line sets STATUS.snoop_timeout once, when
its count, which stops at 0xFFFF, first equals or exceeds SNOOP_THRESHOLD, also
when the threshold is lowered below the count. The snoop stays outstanding until
the model answers it.

Resets
------

Each reset is asserted asynchronously and released synchronously. No port
accepts a transfer from the clock edge at which its domain's reset is asserted
until the reset has ended, and the valid outputs of that port are low during
the reset. Every port accepts a transfer in the first cycle after its reset
ends, as far as credits allow.

link_rst_n alone
    Everything in the link domain returns to its reset state: the filter
    table is cleared to I in 256 cycles, and the responder, the filter's
    staged requests and responses and the packer are emptied. What the ports
    have taken is kept.

    Every message that erx took and that ltx had not taken whole (up to its
    last slot) before the clock edge at which link_rst_n is asserted passes
    the filter again after the reset, in its order on erx, and leaves on ltx
    as the rules of recovery decide. One that ltx had taken whole is not sent
    again, and a write-back among them whose GO_WB has not arrived holds its
    line until its GO_WB (see Host snoops). A DIRTY_EVICT or
    back-invalidation write-back whose data an answer had taken before the
    reset passes again as CLEAN_EVICT. An answer has
    taken that data when it took it from the write-back and ltx had taken the
    answer whole, and, for a DIRTY_EVICT, when an RSP_I, RSP_S or BI_ACK with
    data passed the filter while the DIRTY_EVICT still waited ahead of it (in
    the egress request queue or among the filter's staged requests). Such an
    answer that ltx had not taken whole passes again with its data. A
    read that ltx had taken whole stays in the request tracker, and its line
    is entered in the table again after the reset, as S for RD_SHARED and O
    for RD_OWN. Until then a snoop of that line is forwarded, and its
    response leaves the way as it is. The read leaves the tracker by the rule
    of Model requests and evictions, but not before its line has been
    entered. The placements take no order among themselves or against the
    requests taken again.

    The ingress header queues and line buffer keep their contents. Every host
    request and response that lrx took before the clock edge at which
    link_rst_n is asserted reaches the model, with its line if it has one.
    A forwarded snoop that had entered the ingress snoop queue before that
    edge also reaches the model, ahead of FLUSH. The host messages that are
    dropped are the snoops that the filter and responder still hold, and a
    header with data of which lrx took fewer than its four data slots. The
    line of such a header is freed. The adapter's own answers that ltx had not
    taken whole are dropped with the snoops.

    The emulator side is not reset. erx stays ready as far as its credits
    allow, and etx keeps delivering what the ingress queues hold, also while
    link_rst_n is low. erx and etx credits do not restart.

    After the reset, the adapter sends FLUSH to the model before any snoop
    that lrx takes after the reset, and enters recovery until the FLUSH_ACK
    that answers this FLUSH passes the filter. The FLUSH enters the ingress
    snoop queue only after the host responses that lrx took before the reset
    have left on etx. A link reset that begins before the FLUSH has entered
    the queue drops it, so link resets in a row send one FLUSH. Every other
    FLUSH_ACK passes without ending recovery, also one that answers a FLUSH
    sent before the reset and passes after it. FLUSHes and FLUSH_ACKs are
    counted in eight bits, so this holds while at most 255 earlier FLUSHes
    wait for their FLUSH_ACK at a link reset. In recovery a host snoop that
    finds its line I is forwarded instead of answered, and every other snoop
    is handled as outside recovery. An emulator reset that begins during
    recovery ends it, since the model then holds nothing. A link reset that
    ends while the emulator domain is in reset or in its reset handshake, as
    at power-up, sends no FLUSH and enters no recovery.
    lrx and ltx credits restart. The adapter first returns the lrx places
    that ingress headers and lines do not hold, and each of the others when
    its header or line leaves on etx.

emu_rst_n alone
    Everything in the emulator domain returns to its reset state. The link
    side stays ready: the filter table is cleared to I, the request tracker
    and any held request are dropped, outstanding forwarded snoops are
    answered RSP_I, and every later snoop is answered RSP_I until the reset
    ends. Ingress headers and lines for the model are dropped and their
    credits returned on lrx_crd. Egress headers and write-backs that have not
    started on ltx are dropped. A model response with data that has not
    started on ltx loses its line in the same way, and is sent as the
    adapter's own RSP_I without data. A model response without data is sent
    unchanged. erx and etx credits restart.

cfg_rst_n alone
    The registers return to their reset values, and the AXI4-Lite port
    accepts nothing until the reset ends. Traffic continues, with the reset
    value of SNOOP_THRESHOLD.

Registers
---------

Registers are 32 bits wide at byte addresses aligned to four. Writes honour
csr_wstrb. A read or write of an address not listed gets SLVERR (2); all
others get OKAY (0). The block accepts one read and one write at a time.

======== =================== ====== ============ ==========================================
Address  Name                Access Reset        Contents
======== =================== ====== ============ ==========================================
0x000    ID                  RO     0x43534101   block identifier and version
0x004    CTRL                RW     0x00000001   bit 0 irq_enable
0x008    STATUS              see    0x00000000   bit 0 snoop_timeout (W1C), bit 1
                             bits                bad_slot (W1C), bit 2 recovery (RO),
                                                 bit 3 emu_reset (RO)
0x00C    SNOOP_THRESHOLD     RW     0x00000F00   bits 15:0, link cycles
0x010    LRX_FLITS           RO     0            flits received on lrx
0x014    LTX_FLITS           RO     0            flits sent on ltx
0x018    SNOOP_LOCAL         RO     0            host snoops answered by the adapter
0x01C    SNOOP_FORWARDED     RO     0            host snoops forwarded to the model
0x020    BACK_INVAL          RO     0            back-invalidations sent
======== =================== ====== ============ ==========================================

csr_irq is high while CTRL.irq_enable and STATUS.snoop_timeout are both set.
The counters count in the link domain, wrap at 2^32, and are reset by
link_rst_n. STATUS.recovery is high from the end of a link reset until
the FLUSH_ACK that ends recovery passes the filter. STATUS.emu_reset is high
while the emulator domain is in reset or its reset handshake is in progress.
The handshake ends only once the packer has sent every line that it has begun
on ltx, so a host that holds ltx_ready low prolongs it. Until STATUS.emu_reset
falls, host messages for the model are dropped and snoops are answered RSP_I.

Throughput and latency
----------------------

With credits available, the adapter accepts a beat on lrx and erx in every
cycle, sends a flit every 8 link cycles on ltx while it has slots to send,
and performs one filter port operation every link cycle while operations
wait. A host snoop that misses the filter is answered in an outgoing flit
within 24 link cycles of its flit's first beat on lrx, without contention.
A channel with ``HDR_QUEUE_DEPTH`` places moves at most that many headers per
credit loop of about 10 link cycles, so headers without data of one such
channel alone travel in part-filled flits. The rate of a flit every 8 link
cycles is that of the workload below.

Filter port operations per message are: one for a host snoop that changes no
state, and two (a lookup and a row write) for a host snoop that changes state,
a model request or eviction, a snoop response, a back-invalidation's
completion and the end of a write-back.

The testbench's workload run measures these rates with a host that keeps
snoops and requests waiting to be sent in every cycle, so that only
``lrx_ready`` and the credits that the adapter returns can leave lrx idle. The
ingress rate is the number of link cycles in a window of 4,000 divided by the
flits whose first beat lrx accepts in the window, and the egress rate is
counted in the same way from the flits sent on ltx. The filter rate is taken in
a later window of 6,000 link cycles in which the host sends only snoops and
has a snoop waiting for an lrx snoop credit in every cycle, so that operations
wait at the filter throughout. It is the number of cycles divided by the port
operations, counted as listed above, of the messages that lrx and erx accept
in the window, so that operations still on their way out of the adapter at
either end of the window are counted with the messages they belong to. An
operation that the filter repeats, such as that of a request squashed and
issued again, adds nothing to the count, because a message has only its
listed operations.
