Neighbour latency and the scan_en bound on a trial of the frozen outline
=========================================================================

Two constraint gaps were closed on the databases of a trial of commit
2cd109b (the frozen outline), which ran from synthesis through global route
and was copied out of its build folder after each stage. It has no routing,
so every figure here rests on parasitics estimated from placement (clock
stage, ``5_cts.odb``) or from the global routes (``5_1_grt.odb``, written
as SPEF by ``estimate_parasitics -global_routing``). Each figure comes from
an OpenSTA session of one mode and one corner on the flow's setup, with the
committed constraints read as the sign-off reads them (``SIGNOFF_ROLE`` set
to the corner, the tree built).

Neighbour latency
-----------------

The constraints took the neighbours' latency L at TT and FF as 350 ps times
the first trial tree's ratios (0.777 and 0.664, so 272 and 232 ps). The
trial's trees scale less from SS:

==================  ======================  ======================
Clock, mode         clock stage, TT / FF    global route, TT / FF
==================  ======================  ======================
link_clk, func      0.787 / 0.674           0.792 / 0.682
emu_clk, func       0.793 / 0.683           0.797 / 0.690
link_clk, capture   0.783 / 0.667           0.788 / 0.676
emu_clk, capture    0.789 / 0.676           0.793 / 0.683
==================  ======================  ======================

The mean arrivals at global route, from which they come::

  func     SS 314.5 / 310.0 ps   TT 249.0 / 247.2 ps   FF 214.6 / 214.0 ps   (link_clk / emu_clk)
  capture  SS 343.2 / 338.6 ps   TT 270.4 / 268.4 ps   FF 231.9 / 231.1 ps

At FF in capture the block's own arrival (231.9 ps) had reached the old L
of 232 ps. L is now bounded from above at 350 ps times 0.81 and 0.70 (284
and 245 ps), which lies above every ratio measured. A later neighbour clock
is the harder case for the output hold side and the input setup side, and
the input hold side stays at 0 while L is above the block's arrival.

Worst output hold of the west and east ports, ``etx_data[222]`` in every
case:

========  ======  ================  ================  ================  ================
Mode      Corner  clock stage,      clock stage,      global route,     global route,
                  272 / 232 ps      284 / 245 ps      272 / 232 ps      284 / 245 ps
========  ======  ================  ================  ================  ================
func      TT      +49.3 ps          +37.3 ps          +60.3 ps          +48.3 ps
func      FF      +34.3 ps          +21.3 ps          +43.8 ps          +30.8 ps
capture   TT      +70.6 ps          +58.6 ps          +81.5 ps          +69.5 ps
capture   FF      +51.1 ps          +38.1 ps          +61.4 ps          +48.4 ps
========  ======  ================  ================  ================  ================

Each figure falls by the change of L (12 and 13 ps), and all stay
positive. The flow's own sessions load both corners and take the slow
corner's latency and arrival for both, so they do not judge these figures.

scan_en in capture
------------------

scan_en was a case-analysis constant in every mode. The capture
constraints now hold it only at the controllers' test multiplexers, give
it an input delay of 0 against test_clk and bound it at 1.0 ns without
clock latency to every SE pin, with no hold check. The first form counted
the input delay from ``at_mean_arrival test_clk``, whose reference pin put
test_clk's own arrival of 541 ps into the bound, which
``-ignore_clock_latency`` does not remove::

  0.00  541.24 v input external delay
        1287.32   data arrival time
        -320.90   slack (VIOLATED)

Counted from the test_clk edge, at SS:

=============  ===========  ===================================  ==========  =========
Database       SE pins      Worst pin                            Delay       Slack
=============  ===========  ===================================  ==========  =========
clock stage    29,490       ``_208243__clone_23/SE`` (ICGx4)     746.1 ps    +220.3 ps
global route   29,490       ``_208243__clone_23/SE`` (ICGx4)     677.5 ps    +288.9 ps
=============  ===========  ===================================  ==========  =========

The worst pins are clock gate clones at the end of the gates' own scan_en
tree, a dozen buffers from the pin on the clock stage. The setup of an ICGx4
test enable takes 33.6 ps of the bound.

On the trial's ``4_1_global.odb``, CI's flow check of the capture
constraints read them without a warning, and check_setup was clean.
``signoff run --early`` on the same database passed sdc (35 items),
constrained (26) and exceptions (3), with scan_en among the ports timed by
set_max_delay alone.

Not run: the flow with these constraints (its global route stage repairs
capture hold with them), extracted parasitics, and the sign-off's timing
groups, which need the routed database of the next layout run.
