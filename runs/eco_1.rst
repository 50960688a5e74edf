Run eco_1: the ECO stage on route_2, stopped by the kernel
==========================================================

The ECO stage (``flow/eco.tcl`` of commit 4a8af96: extraction, repair of
slew, setup and hold on the extracted routing, legalization of new and
resized cells, the changed nets routed again) ran on route_2's database
with 4 threads in ``build/flow``, beside the whole sign-off run signoff_1.

It reached the detailed router and was then killed for want of memory::

  step extraction: 486 s
  [INFO RSZ-0038] Inserted 49 buffers in 36 nets.
  [INFO RSZ-0094] Found 203 endpoints with setup violations.
  0* | ... | -23.466 | -21535.1 | -2156.8 | 203 | u_link_tx.ans_store\[2\]\[5\]$_SDFFE_PP0P_/D
  final | ... | 5.370 | -21500.9 | 0.0 | 0 | u_link_tx.p1_hdr\[220\]$_SDFF_PP0_/D
  [INFO RSZ-0046] Found 228 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 289 hold buffers.
  eco: 687 nets to route again
  Out of memory: Killed process 7593 (openroad.bin) total-vm:31657648kB, anon-rss:30929676kB

The starting setup slack, -23.5 ps on 203 endpoints, agrees with the
sign-off's -23.5 ps on 191. Setup repair reached +5.4 ps with 9 resized
cells only, which is suspect: repair_design warned ``EST-0027 no estimated
parasitics. Using wire load models``, so nets that a repair touches lose
their extracted parasitics and look lighter than they are. repair_design
found 36 slew violations where the sign-off counts 584, for the same reason
or because the test-enable nets were not seen; this was not settled.

The detailed router did not route only the 687 changed nets: its first
iteration swept the whole die, 10% of it in 9 min 31 s on 4 threads, and
had grown to 19.6 GB by then and 31 GB when it was killed, beside the
sign-off's processes. A rerun needs the machine to itself and, from the
first iteration's pace, over an hour.

Not run: the rest of the stage, and therefore no ECO database, GDS or
sign-off of one exists.
