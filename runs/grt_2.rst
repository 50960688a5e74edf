Run grt_2: global route of cts_4, constraints read after the estimate
=====================================================================

The global route stage of commit 4c09ae4 (constraints read again once the
routes give the clock nets parasitics, no pin access of its own) ran on the
database of run cts_4 with 12 threads in ``build/flow2``, in 2,255 s::

  step global route: 304 s
  [INFO RSZ-0038] Inserted 96 buffers in 43 nets.
  [INFO RSZ-0094] Found 773 endpoints with setup violations.
  final | 42 | 421 | 233 | 22 | 138 | +0.1% | 5.010 | -21789.3 | 0.0 | 0 | u_snoop_filter.u_ram_low.u_macro/addr_in[7]
  [INFO RSZ-0046] Found 1458 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1264 hold buffers.
  global_route: setup wns -76.1 to 2.2 ps, tns 0 ps, hold wns -23.8 to 7.1 ps
  global_route: 2745 slew, 0 capacitance and 0 fanout violations, design area 24228 um2, utilization 63.2%

Global routing left three gcells one track over their horizontal capacity,
near (71, 54) and (104, 53) um. With the port budgets read after the
first estimate, setup repair started at -76.1 ps (773 endpoints) where grt_1
had started at -112.4 ps, and hold at -23.8 ps where grt_1 had -99.9 ps on the
outputs. Both were repaired: +2.2 ps setup at SS and +7.1 ps hold at FF on
the global routes' parasitics.

The 2,745 slew violations are not in the logic. A report on the saved
database names 1,136 test-enable pins of cloned clock gates, at up to 718 ps
against the 320 ps limit::

  _203040__clone_8/SE                   320.00  717.86 -397.86 (VIOLATED)

The clones take the test enable of their gate, which stands on one branch of
the scan_en tree, so that a BUFx24 branch (``net9417``) now carries 622
gates. Every repair of the flow reads the functional constraints, in which
scan_en is held at 0, and passes such a net by. The ECO stage
(``flow/eco.tcl``) frees scan_en for its repair_design on the routed
database, and the clock stage does the same from commit 5c30647 on, so that
the next full run buffers these nets before routing.

Utilization rose from 58.0% after placement to 63.2%: the tree's 4,133 gate
clones, 493 tap delays and 2,887 hold buffers of the clock stage, and the
1,264 hold buffers here.
