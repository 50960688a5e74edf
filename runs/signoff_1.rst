Run signoff_1: the whole sign-off on route_2's GDS
==================================================

``signoff run signoff/csa.toml --record -j 10 --out build/signoff/full``
on commit 3637a47, with ``build/flow/6_final.odb`` and ``6_final.gds`` of
route_2 (the frozen RTL of 074d476), took 1 h 49 min::

  SIGNOFF FAIL csa (not signed off): 13 passed; failed: rtl, placement, macros, grid, routing, antenna, power, lvs, corners, parasitics, record; open: ir, drc, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults

Every check under "failed" failed on one item only, "nothing fails under
the pending row ... remove the row": the rows had been written before any
routed database existed. They are removed, so the same results give SIGNOFF
OPEN; no second run was made to show it.

=============  ======  ====================================================
check          time    result
=============  ======  ====================================================
lock           0 s     pass
design         87 s    pass
size           88 s    pass
structure      120 s   pass (2 constant outputs and 18 unread inputs listed)
bench          212 s   pass, 18 items
coverage       245 s   pass
equiv          410 s   pass
crossings      624 s   pass
gatesim        1457 s  pass, 24 items
mutants        2116 s  pass (4 survivors listed in the report)
rtl            2762 s  only the stale row (5 of 78,059 points on random cycles)
antenna        106 s   only the stale row; the kit has no antenna rules
placement      1432 s  only the stale row
lvs            1517 s  only the stale row; traced metal, no device extraction
power          1754 s  only the stale row; 133.3 mW at SS
grid           2099 s  only the stale row
macros         2276 s  only the stale row
corners        2608 s  only the stale row
parasitics     2590 s  only the stale row
routing        6495 s  only the stale row; the router's checker found no marker
record         0 s     only the stale row; 17 figures written to runs/signoff.csv
exceptions     6054 s  pass
constrained    6058 s  pass
sdc            6062 s  pass
drc            1923 s  open: 73 V1.S.3 markers in 85 of 425 windows
ir             2276 s  open: 4.473% VSS, 4.342% VDD (limit 3%)
slack          2608 s  open: setup -23.5 ps, hold -77.8 ps (shift)
electrical     2586 s  open: 584 slew pins, 27 ports without a buffer
clocks         6058 s  open: controller registers without a tree, cfg_clk slew
goals          0 s     open: ingress 8.02, filter 1.006
=============  ======  ====================================================

The misses, from the report:

- drc: ``rule/V1.S.3: 73 of 'Min. corner-to-corner spacing between two V1
  instances—both without a 5 nm M2 end-cap : 30nm'``. Every marker checked
  with KLayout paired a router via (``VIA_VIA12``) with a cut of the grid's
  M1-to-M5 stack (``VIA_via1_2_120_18_1_3_36_36``). The technology LEF
  gives V1 an 18 nm spacing and nothing more, so the router cannot see the
  rule. The scan flops' hidden cuts, which the trial found beside the same
  stacks, no longer appear.
- ir: ``drop/VSS: 4.473 % (at most 3), 28.2 mV at _163584_ (34.128,
  100.44)``, ``drop/VDD: 4.3424 %, 27.4 mV at link_clk_tree_2_3_3_2_buffer
  (54.648, 228.15)``, fed over each net's 15 M9 pin shapes, at 133.3 mW.
- slack: ``setup/func/SS: -0.023466 ns ... u_link_tx.ans_dec[1] to
  u_link_tx.ans_store[2][5]; 191 of 55344 endpoints miss``, the same in
  capture; ``hold/shift/SS: -0.077811 ns, scan_in[8] to
  u_ersp_queue.lane_mem[101]/SI; 213 of 55376 endpoints miss``;
  ``hold/capture/FF: -0.004006 ns, csr_wdata[6] to u_csr.w_data[6]``;
  ``hold/func/FF: -0.00019 ns``, 3 endpoints. Hold in shift is repaired by
  no stage, since every repair reads the functional constraints.
- electrical: ``slew/func/SS: 584 pins over; worst _202657__clone_7/SE
  0.7928 ns (at most 0.32)``; ``port_buffers: 27 ports meet logic with no
  buffer or pad between: cfg_clk, cfg_rst_n, csr_arvalid, csr_awvalid,
  csr_bready and 22 more``.
- clocks: ``tree/func: cfg_clk: drives 4 registers with no tree between;
  emu_clk, link_clk: drives 9 registers with no tree between`` (the clock
  controllers' own registers, on the port's net); ``slew/func/TT: 96.797
  ps (at most 60), u_csr.w_data[7]$_DFF_P_/CLK; 30 of 25043 pins over``.

Not judged or not run: the deck ran on 85 of the 425 windows, as the check
chooses; the routing check notes that nets with a non-default rule were
held to the LEF's spacing; power and IR drop of the macros are the stated
figures only; no [[fault]] is listed.
