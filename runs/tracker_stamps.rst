Bench: kept reads that leave the request tracker after many decided snoops
=========================================================================

A read leaves the request tracker once it is granted, placed and every
snoop that lrx took before its grant has been decided. The filter compared
the 5-bit count of decided snoops with the read's stamp by the sign of
their difference, which reads true only while the count is 0 to 15 ahead
of the stamp. A read kept across a link reset is placed only after the
table clear and the placements ahead of it, so when 16 or more snoops were
decided between its grant (or the reset) and its placement the comparison
read false again, and the entry stayed until the count wrapped back into
range. A model read of a line of the same set then found no victim and
waited, with every request behind it.

Commit 4ce0702 keeps a bit for each entry that is set once the decided
count reaches the stamp and cleared when the entry leaves, at a link reset
and at an emulator reset. The snoop responder's marks already hold their
reached state in the same way; no other comparison of wrapping counts in
the RTL is left without one.

The case kept_reads_leave_tracker (run reset_link) sends RD_OWN of four
lines of one set, holds their grants until ltx has taken all four, resets
the link, and lets 20 host snoops of other sets be decided before the lines
are entered again. In the first round the grants arrive after the reset;
in the second lrx takes them before it, behind 16 undecided snoops. The
model's RD_SHARED of a fifth line of the set must then back-invalidate one
of the four and reach ltx within 100 link cycles of erx (about 45 cycles
through the filter, the model's BI_ACK and the packer, with room for
ready signals held low one cycle in ten).

======================  ===========================================================
RTL                     kept_reads_leave_tracker
======================  ===========================================================
e583627                 fails: "the RD_SHARED of line 3c1e11accf did not reach ltx
                        within 100 link cycles of erx, 0 BI_INV sent (round 0)",
                        "no line of set cf was back-invalidated" and the same for
                        round 1
4ce0702 and later       passes, 40 to 41 link cycles in both rounds on seeds 1 to 7
======================  ===========================================================

On commit cacb699, ``signoff run --only lock,design,bench,mutants,coverage``
passed: 12 runs in 28.2 s of simulation, 30 of 30 mutants caught over all
modules and 20 of 20 in control logic (4 proved equivalent), 97.9% of lines
and 97.0% of branches.

Not settled
-----------

The bench's own filter model treats a read granted more than 100 cycles
before a link reset as gone from the tracker. It agrees with the RTL on
every run here, but it would not notice an entry that stays too long across
a reset, so the directed case above is the only check of that.
