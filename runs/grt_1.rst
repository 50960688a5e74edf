Run grt_1: global route of cts_4, stopped in hold repair
========================================================

The first global route stage (``flow/global_route.tcl`` of commit 6e74c7f)
ran on the database of run cts_4 with 12 threads in ``build/flow2``. Pin
access took 11 min 40 s and global routing 5 min; the congestion report
names one gcell with an overflow of 1 on the horizontal layers, at
(55.3, 41.0) um. After repair_design (64 buffers on 30 nets with slew
violations), setup repair took the slack from -112.4 to -13.4 ps in 15
minutes::

  0* |  0 |   0 |   0 |  0 |   0 | +0.0% | -112.401 | -24323.4 | -23590.9 | 968 | u_emu_tx.out_hot\[0\]$_SDFFE_PP1P_/D
  final | 60 | 501 | 304 | 33 | 135 | +0.1% |  -13.377 | -21753.2 |   -103.0 |  41 | _203164__clone_2/ENA

Hold repair then started at -99.9 ps on the outputs::

  0 | 0 | 0 | 0 | +0.0% | -99.861 | -30162.756 | etx_data[255]

The clock-stage database had met hold at +4.3 ps, so the outputs' new hold
misses came from the constraints, not from the wires. The west and east port
delays follow the block's mean clock arrival when the constraints are read
(see the plan, Clocking), and the stage read them right after loading the
database, before any parasitics existed. The mean arrival was then too small,
the offset from the neighbours' 350 ps too large, and the outputs' minimum
delay 100 ps too strict. The run was stopped. The stage now reads the
constraints again after the first estimate from the global routes, as the
clock stage does after the tree, and leaves pin access to the detailed
router, which makes its own.
