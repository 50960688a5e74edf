Runs rtl_1 to rtl_8: the rtl check's unproved registers
=======================================================

The sign-off of chain release_13 failed on rtl alone, with 8,691 of 29,006
registers' next states and 170 of 1,318 macro inputs not proved against the
RTL (Run release_13, The rtl check). The equivalence of the final netlist
with the synthesis netlist passed, so the difference lies in synthesis.

Each run synthesised main's RTL with one change to ``flow/synth.tcl``, built
the floorplan database, where the scan flops are already swapped in, and ran
``signoff run signoff/csa.toml --only rtl`` on it. The floorplan database
holds the temporary scan-input tie, whose net shares the instance's name,
and the check's netlist reader stops on that::

  ERROR: Cannot add cell `\scan_si_tie' because a signal with the same name was already created

so the check read a scratch copy with the net renamed. The committed change
was also checked on the database of global placement, with the chains
stitched, unmodified.

On main's synthesis the check reproduced release_13's failure::

  FAIL  rtl          4 of 6 items passed, 688 s
    fail registers: 8696 of 29011 registers' next states differ from the RTL: isnp_wr_valid, snp_credit, u_snoop_filter.f3_tracked, u_snoop_filter.rqo_back, u_snoop_filter.turn and 8691 more
    fail macros: 170 of 1318 macro inputs differ from the RTL: u_snoop_filter.u_ram_low.u_macro/addr_in[0], ...
    note: 484 registers of the RTL have no partner: u_snoop_filter.u_responder.free_list[0][2], ...
    note: 188 registers of the final netlist have no partner: _239577_, _239578_, ans_credit[0], ans_credit[1], elb_rd_en[0] and 183 more

The two numbered registers are the copy of the reset controller's
``emu_state`` that the fsm pass keeps beside the extracted machine
(``$fsm$oldstate\u_reset_ctrl.emu_state``).

Cause
-----

The packer's response tags (``u_link_tx.rsp_tags``, four entries of a
queue field and a position) have no reset, and every write sets their queue
field to TAG_ERSP. From an unknown start, synthesis ties that field high::

  csa.u_link_tx.rsp_tags: removing const-1 lane 4
  csa.u_link_tx.rsp_tags: removing const-1 lane 5

The check starts every register without reset at zero in both designs, so
the RTL's field reads 0 until the entry is first written, against 1 in the
netlist. Without the fsm pass (rtl_2) the failure shrinks to the registers
that read the field, as in release_11::

  fail registers: 6 of 29324 registers' next states differ from the RTL: u_link_tx.line_tag[4], u_link_tx.line_tag[5], u_link_tx.p1_note[19], u_link_tx.p1_note[20], u_link_tx.p1_note[25] and 1 more
  note: 8 registers of the RTL have no partner: u_link_tx.rsp_tags[0][4], ...
  note: every difference comes through those registers

With both state machines extracted, as on main, the same 8 bits left 8,696
registers unproved, among them the copies that synthesis merged into one
register (the filter's F3 field copies, reset copies, Gray top bits). With
the tags kept, the check pairs all of them, the merged ones included, with
or without the fsm pass (rtl_7, rtl_8).

Fix
---

Synthesis gives the response tags a zero start (``setundef -zero -params``
on their memory cell), so that the queue field is kept. Its two bits are
always equal, and each entry keeps one flop for both. A zero start for
every register array (rtl_3) proved everything too, but it renamed the
header queues' Gray pointer registers after their arrays
(``u_ireq_queue.read_gray[0][0]``) instead of the synchronizer inputs that
the crossings configuration names (``u_ireq_queue.g_read_sync[0].u_sync.d[0]``),
so it was not kept.

Results
-------

Figures from the check on each run's floorplan database, except rtl_8g.
Flops are those of the synthesis netlist, and the partner columns count
the registers of the RTL and of the netlist that the check did not pair.

======= ===================================== ======= =================== =============== ========= =====
run     change to synthesis                   flops   registers not       macro inputs    without   time
                                                      proved              not proved      partner   (s)
======= ===================================== ======= =================== =============== ========= =====
main    none                                  28,780  8,696 of 29,011     170 of 1,318    484, 188  688
rtl_1   keep attribute on every register      29,252  621 of 29,302       0               24, 12    487
rtl_2   no fsm pass                           28,778  6 of 29,324         0               8, 0      687
rtl_3   no fsm pass, zero start for every     28,782  0 of 29,326         0               0, 0      298
        register array
rtl_4   rtl_3 and rtl_1                       29,264  0 of 29,320         0               0, 0      190
rtl_5   rtl_3, fsm pass for emu_state only    28,784  0 of 29,329         0               0, 0      321
rtl_6   rtl_3, fsm pass for turn only         28,782  1 of 29,326,        0               0, 0      743
                                                      by random runs
rtl_7   no fsm pass, zero start for the       28,782  0 of 29,326         0               0, 0      295
        response tags
rtl_8   zero start for the response tags      28,784  0 of 29,329         0               0, 0      288
rtl_8g  rtl_8, global placement database      28,784  0 of 29,329         0               0, 0      294
======= ===================================== ======= =================== =============== ========= =====

The one point of rtl_6 that the proof left (``u_emu_rx.line_owed[6]``)
showed no difference in 64 random runs of 20,000 cycles.

rtl_8 adds four flops. Synthesis gives 138,104 cells and 18,768.5 um2
against 137,379 and 18,721.1 um2 on main, and the floorplan's scan-ready
cells and taps come to 19,844.0 um2 (59.9%) against 19,766.2 um2 (59.7%).
Every other change in this table moved the synthesised area by a similar
amount or more (18,834 to 19,015 um2). The floorplan check holds the
starting utilization to the figure listed in ``signoff/pending``, which is
now 59.9%.

rtl_8 was placed with ``make place THREADS=2`` (row place_27 of the runs
table), beside a placement of main's own synthesis at 4 threads::

  main:   repair_timing: setup wns -633.4 to 30.0 ps, tns -253991 to 0 ps in 3 rounds
  main:   repair_timing: hold wns 9.6 ps after 2 rounds, design area 25501 um2, utilization 65.0%
  rtl_8:  repair_timing: setup wns -557.8 to 30.4 ps, tns -290530 to 0 ps in 2 rounds
  rtl_8:  repair_timing: hold wns 10.1 ps after 2 rounds, design area 25601 um2, utilization 65.3%

In capture mode main and rtl_8 read the same setup (+30.0 and +30.4 ps)
and hold (+9.6 and +10.1 ps) as in func.

Not checked
-----------

No layout beyond placement was run with the fix, so the check has not been
run on a final database, and neither gate-level simulation nor equiv has
been run on the new netlist. The four added flops start at random in
gate-level simulation, as the RTL's start is unknown.
