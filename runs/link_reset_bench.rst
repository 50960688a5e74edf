Link-reset run of the testbench on the replaying link reset
===========================================================

The link-reset run (``+test=reset_link``) was written for the earlier link
reset, which dropped every message that crossed the domains. On the RTL that
keeps the emulator side running and replays egress messages after a link
reset it failed from the first reset on::

    BENCH FAIL at 2595.610 ns, link cycle 2596: erx took a beat during the link reset
    BENCH FAIL at 12798.250 ns, link cycle 12798: the adapter keeps 3 ltx credits of channel 0 unused while a header of that channel waits to be sent
    BENCH FAIL at 18052.250 ns, link cycle 18052: STATUS.recovery stays set
    BENCH FAIL at 120000.000 ns, link cycle 120000: watchdog: the run did not finish

Most of these checks still expected the earlier reset. The host gave up
every read and eviction that was outstanding at a link reset and never sent
their grants, while the adapter now keeps such reads in the request tracker.
The tracker therefore filled, later reads were held, recovery never ended
and the run ran into the watchdog.

Changes to the testbench
------------------------

The host keeps its grants and GO_WBs across a link reset and sends again
what lrx had not taken whole, so that every read and eviction that ltx
delivered is completed exactly once. The model is not told of a link reset.
The checks were brought to the interface specification (Resets, link_rst_n
alone) without dropping any:

====================================== =========================================================
Earlier check                          Check now
====================================== =========================================================
erx takes no beat during a link reset  erx refuses no beat during a link reset alone
model messages inside the adapter      each is expected on ltx again, in erx order, and one that
may be lost                            ltx took whole must not come twice
write-backs after the reset may take   a write-back whose data an answer carried to the host
either form                            leaves as CLEAN_EVICT, otherwise as recovery decides
the filter is empty after the reset    reads that ltx took whole stay tracked, are forwarded
                                       until placed, then S or O
host messages taken by lrx may be lost each one taken whole reaches etx, one taken in part
                                       must not
an answer after the reset may be any   it must be the model's own, unchanged and in its order,
                                       since the adapter's answers are dropped
any FLUSH_ACK may end recovery         only the answer to the latest FLUSH ends it, and a snoop
                                       that was not forwarded reaches the model only ahead of
                                       FLUSH
====================================== =========================================================

The case of flush write-backs behind a full list of recovery write-backs
relied on erx request credits that came back when the filter took a message.
They now come back when ltx takes it whole, and a request waits for an
answer with data of its line ahead of it, so six write-backs sent right ahead
of their answers held the egress request queue and the flush write-backs
never reached erx. The six are now answered once they have left, and the
flush writes back ten lines, as many as the egress request queue holds.

Three directed cases were added: a grant whose header lrx takes zero to four
cycles before a link reset, the FLUSH_ACK of the first of two link resets
held until the second FLUSH waits in the model, and a write-back whose data
an answer carried to the host while the write-back waited for an ltx credit.

Results
-------

Failures of the run by seed (``+seed=N``). The testbench of main ran on the
quick build at -O0, this one on the sign-off's build at -O1, which gives the
same result on seed 1:

================================ ======= ======= ======= ======= ======= =======
reset_link, failures             seed 1  seed 2  seed 3  seed 4  seed 5  seed 6
================================ ======= ======= ======= ======= ======= =======
testbench of main                34 (w)  60+ (w) 48 (w)  not run not run not run
this testbench                   5       10      8       8       6       5
================================ ======= ======= ======= ======= ======= =======

(w) ended by the watchdog. Seeds 7 to 12 gave 14, 9, 5, 7, 5 and 7
failures. Every failure left comes from one fault of the RTL, below, also the
back-invalidation of seed 7 into a set that the reference filter sees with a
free way, since the way is held by a line that the fault placed again. The
slow emulator run, whose short link resets also ran through the new code,
passed on seeds 2 to 4, and the other eleven runs of the sign-off pass. All
twelve runs take 21.0 s of Verilator run time.

Each of four scratch changes of the RTL, one at a time, was caught by the
run on seed 1:

============================================== =====================================================
Change                                         First failure
============================================== =====================================================
every FLUSH_ACK ends recovery                  STATUS.recovery low after the FLUSH_ACK of an earlier
                                               FLUSH
egress request queue not rewound at a link     a request on ltx that is not the model's next
reset                                          request
request tracker emptied at a link reset        snoop of a line that the model holds answered RSP_I
replayed write-back whose data an answer       DIRTY_EVICT with data where CLEAN_EVICT is expected
carried not converted                          (caught only by the new write-back case)
============================================== =====================================================

Fault left
----------

A grant whose last slot lrx takes in the last cycle or two before link_rst_n
is asserted reaches the model, but the request tracker never sees it. The
read's entry stays valid and ungranted across every later link reset, and
each of them places the line again as O. Once the model has written the line
back, a snoop after a later link reset and recovery is forwarded instead of
answered RSP_I by the adapter, and the tracker has lost a place for good::

    BENCH FAIL at 14447.610 ns, link cycle 14448: snoop ch1 op 41 txn b56 addr 611e35d4b01 attr 46ed7cd7cebdf400 forwarded, expected RSP_I (filter I)
    BENCH FAIL at 14465.250 ns, link cycle 14465: grant at the link reset: a snoop of line 18478d752c after its write-back and a later link reset was answered forward without data, expected RSP_I from the adapter (lead 0)

With the header taken two to four cycles ahead of the reset the grant is
seen. The check stays and fails until the RTL is repaired.

Not checked
-----------

The scratch changes of the RTL ran on the quick build and on seed 1 only. The
mutants check of the sign-off was not run, since the link-reset run still
fails.
