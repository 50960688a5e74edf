Chain release_14: make signoff of commit ccfd0df
===============================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of
commit ccfd0df, started at 16:31 on 2026-12-26 in a build folder of its
own. Its RTL has the four write-back repairs (runs/writeback_faults.rst),
synthesis keeps the packer's response tags (runs/rtl_check.rst), the clock
stage splits a lone late branch point and names the cfg_clk gate copies'
nets apart from them (runs/cts_trial_10.rst), and the north controller
region is centred on the cfg_clk pin. The outline is the frozen one of
163.512 x 245.160 um. Later commits of main change the bench, documents and
records, none of the stages' inputs.

Stages
------

==================  ==========  ===========================================================
stage               time        result
==================  ==========  ===========================================================
synthesis           285 s       139,676 cells, SLVT 5.6%
floorplan           60 s        60.1% with scan-ready cells and taps
grid                20 s
global placement    87 s        32 chains, longest 935 (limit 945), overflow 0.098
resize              605 s       82 nets on trees of 6,637 buffers
placement           1,368 s     setup -650.5 to +15.7 ps in 19 rounds, hold +9.6 ps, 65.5%
clock tree          704 s       setup -295.0 ps after the tree, -15.1 ps (TNS -132 ps)
                                after repair; 2,909 hold buffers, hold -0.6 ps after
                                legalization
global route        2,747 s     setup -8.9 ps (TNS -9 ps), hold +18.0 ps in every mode,
                                14 slew pins, 76.3%; 4 gcells over by one track
detailed route      running     started at 18:09
==================  ==========  ===========================================================

Placement met the repair's 30 ps margin on all but seven endpoints of the
snoop responder, ``u_snoop_filter.u_responder.head_code`` through 31 gates
(20 of them buffers) to ``order_wr[3]`` at +15.7 ps. From the fourth round
on, each round found the same seven endpoints and changed nothing, and the
rounds went on until their 20 minutes were spent, about 15 minutes of the
stage. The loop stops only on a round that reports no change, which
repair_timing did not report here; the stage is left as it is in this
chain, since a change to it would rebuild every stage after it.

Clock tree
----------

The split of the late branch point balanced link_clk's taps at 311.9 to
329.9 ps and emu_clk's at 308.9 to 324.3 ps, with 1,086 delay buffers in
the first round and 165 in the second. The project's clock report on the
stage's database, with parasitics estimated from placement::

  PASS func link_clk insertion 308.9 ps (limit 350 ps)
  PASS func emu_clk insertion 312.9 ps (limit 350 ps)
  capture link_clk insertion 337.2 ps, skew 30.3 ps
  capture emu_clk insertion 341.3 ps, skew 33.5 ps

Release_13's clock stage read 351.1 ps for capture link_clk on its
estimate, and its sign-off 4.0 ps more. emu_clk's latest pin,
``egress_wr_data[239]``, is now the closer of the two to the limit.

After the tree, setup was -295.0 ps, and repair left -15.1 ps at a clock
gate enable of the responder (``_243751_/ENA``) behind the same
``head_code`` registers. Global route's setup repairs, against a margin of
15 ps, read +11.5 ps before the hold repairs and +11.8 ps after them, and
the last slew repair, with the hold repair behind it, lowered setup to
-8.9 ps.

Global route
------------

The functional hold repair inserted 21,642 buffers, the shift repair 1,479
(from -74.5 ps) and the last repairs 31 more. Capture needed none. 57 slew
violations stood before the last slew repair and 14 after it, which the ECO
stage's threshold voltage swaps are to take. The congestion report names 4
gcells, each one track over, on the horizontal layers at y = 39.3 um.

Early checks
------------

On the stage's stitched global placement, ``signoff run --only
rtl,equiv,gatesim -D stage=4_1_global`` passed: rtl proves all 29,416
registers, 1,318 macro inputs and 587 outputs against the RTL, equiv all
28,873 registers against the synthesis netlist, and gatesim passes the 12
runs on both netlists from four starts each.

Not run
-------

Detailed route, the ECO stage, the final database, the own checks and the
sign-off had not finished when this record was written.
