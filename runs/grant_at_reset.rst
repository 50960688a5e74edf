Grant at the link reset
=======================

The link-reset run of the testbench failed on seed 1 with seven checks
(runs/link_reset_bench.rst), all of one fault. A GO_S or GO_O whose last
slot lrx took in the last cycle or two before link_rst_n was asserted
reached the model, but the request tracker never saw it. The read's entry
stayed valid and ungranted, each later link reset placed its line again as
O, and once the model had written the line back a snoop after a later
reset was forwarded instead of answered RSP_I by the adapter.

Cause and fix
-------------

lrx writes a response into its ingress queue one cycle after the decode,
and raises the tracker's grant event a cycle after that. The link reset
reaches the unpacker's registered reset in the cycle of the queue write, so
the write went through and the grant event was cleared. The filter also
took no grant while its own reset was active, although the tracker keeps
the reads that ltx took whole across a link reset.

The grant event now follows the queue write without a reset of its own, so
it is exactly as long as the write that the reset already clears. The
filter marks a sent read granted during its reset too, and the entry is
then placed again and freed as after any grant. Both changes are in commit
848492d (``rtl/csa_link_rx.sv``, ``rtl/csa_snoop_filter.sv``).

Results
-------

The quick bench (Verilator at -O0, ``+test=reset_link +period_ns=1``) and
``signoff run signoff/csa.toml --only lock,design,bench,mutants,coverage
-j 8`` on 848492d:

==============================  ==================  ==================
run                             87c26cf             848492d
==============================  ==================  ==================
reset_link, seed 1              7 checks fail       pass
reset_link, seeds 2 to 4        fail                pass
sign-off bench                  17 of 18 runs       every run passes
mutants, all                    not judged          90% (27 of 30)
mutants, control                not judged          90% (18 of 20)
line coverage                   not measured        97.5%
branch coverage                 not measured        96.3%
X check after reset             pass                pass
==============================  ==================  ==================

The sign-off's figures on 848492d are 8 link cycles per flit each way,
0.991 cycles per filter operation and a snoop miss latency of 17 cycles.
The survivors are 11 (``u_esnp_queue`` give tag), 23 (a tag bit of the
packer's resolve), 33 (the wake of a held request, argued before in
runs/mutant_30.rst), 94 and 103 (the tracker's txn and line writes).

Not checked
-----------

The sign-off bench ran once at its own seeds, and the quick bench on seeds 1
to 4 of reset_link only. The survivors have no new tests yet.
