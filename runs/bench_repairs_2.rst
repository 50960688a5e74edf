Bench: directed cases for the second round of link-reset and tracker repairs
============================================================================

Simulation of the RTL of commit 4048da2 found five faults in which legal
input loses a modified line, leaves the model holding a line that the filter
does not track, overruns an ingress queue, hangs a snoop or holds the
model's requests back, and an egress rate under the target. Each has a
directed case in the testbench, written from the interface specification,
that fails on 4048da2 and passes on main (commit 8314eb8 and later). The
repairs are in the commits named.

- emu_reset_under_ltx_stall (run reset_emu): answers kept in the packer
  through an emulator reset mark entries of the restarted egress queues.
  On 4048da2 the egress snoop queue's assertion fires, a done mark for an
  entry already marked. Repair b7b1f3d.
- writeback_waiting_at_reset (reset_link): a DIRTY_EVICT whose data an
  answer took while it waited ahead of the filter passes again with its
  data after a link reset. On 4048da2: "left as DIRTY_EVICT with data after
  it, expected CLEAN_EVICT" and "brings version 1 after version 2". Repair
  c39f828.
- credits_of_wrapped_queues (reset_link): lrx credits are over-returned
  after a link reset when a queue's count has wrapped. On 4048da2 lrx
  returns request credits while the ingress request queue is full, 32 of
  each against 8 places. Repair 2e37032.
- grant_behind_flush (reset_link): a grant that waits for an etx response
  credit reaches the model after FLUSH. On 4048da2 a later snoop of the line
  is "answered RSP_I without data, expected to be forwarded". Repair
  7b97ed4.
- placement_under_snoops (reset_link): the placement of a kept read waits
  while the host snoops its line. On 4048da2 "the RD_SHARED did not reach
  ltx within 100 link cycles" and "STATUS.recovery still set 103 link
  cycles after erx took the FLUSH_ACK". Repair 0d3de09.
- response_rate (workload): the egress rate with erx kept full of the
  model's responses, three in four with lines. On 4048da2 "egress rate
  8.097 link cycles per flit (247 flits in 2000 cycles)". Repair 1aed8ec
  (runs/egress_places.rst).

The bound of placement_under_snoops comes from the filter's rate: each
snoop costs three port operations, so at one operation a cycle at least
seven cycles in ten remain for the five operations of the FLUSH_ACK, the
placement and the read; with the crossing into the link domain, F0 to F3
and at most two flits in the packer both come within about 40 link cycles,
and the case allows 100. Main takes 17 and 15 cycles.

A further case, link_reset_in_emu_reset (reset_link), checks that a link
reset that ends while emu_rst_n is low, inside the emulator reset
handshake, or together with it as at power-up, sends no FLUSH and enters no
recovery. It passes on main, so a FLUSH left pending across the emulator
reset, which the filter's code suggested, does not occur: the filter holds
its copy of the emulator reset low while the link reset is registered, and
the responder drops the FLUSH request that follows. A copy of the case with
a plain link reset in its place failed each of its checks.

On commit 8314eb8, ``signoff run --only lock,design,bench,mutants,coverage``
passed: 12 runs in 27.6 s of simulation, 30 of 30 mutants caught over all
modules and 20 of 20 in control logic, 97.9% of lines and 97.0% of branches.

Not run
-------

The cases run at ``HDR_QUEUE_DEPTH`` 8 only, since the bench may not
override parameters; the wrapped-count fault also shows at depth 4, which
no run reaches. Gate-level runs of the new cases come with the
sign-off of the chain that lays this RTL out.
