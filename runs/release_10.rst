Chain release_10: one make signoff of commit 03c4848, stopped in detailed route
==============================================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 03c4848 (the repaired RTL, the frozen outline of 163.512 x
245.160 um, and the flow whose repair may size scan flops), started at
10:48 on 2026-12-24 beside bench work on three more cores. It was
stopped at 14:40, 25 minutes into detailed route, because global route had
ended far from timing and no later stage of the flow could close it. No
sign-off ran.

Stages
------

==================  ==========  ===========================================================
stage               time        result
==================  ==========  ===========================================================
synthesis           561 s       132,229 cells (release_7: 119,949), SLVT 5.6%
floorplan           208 s       57.4% with scan-ready cells and taps
global placement    158 s       32 chains, longest 873 (limit 887), overflow 0.099
resize              1,365 s     47 nets on trees of 5,555 buffers
placement           2,111 s     setup -579.8 to -69.4 ps in 1 round, hold +9.7 ps, 62.7%
clock tree          2,112 s     setup -327.0 ps after the tree, -59.0 ps after repair; hold +3.6 ps
global route        5,240 s     setup -270.8 ps, hold -262.6 ps, 129 slew pins, 73.8%
==================  ==========  ===========================================================

Cause
-----

Every one of the 167 failing endpoints after placement (func, SS, ideal
clocks, estimated parasitics) starts at the input port ``ltx_ready``,
whose input delay is 450 ps, and ends in an egress header queue, through
about twelve gates::

  ltx_ready -> u_esnp_queue.read_addr_copy[9]     -69.4 ps
  ltx_ready -> u_esnp_queue.read_addr_copy[16]    -64.0 ps
  ltx_ready -> u_esnp_queue.entry_done[5]         -26.1 ps

By register of the three egress queues: ``read_addr_copy`` 51,
``entry_given`` and ``entry_given_freed`` 40, ``take_gray`` 25,
``entry_done`` 17, ``take_bin`` 11, ``read_bin`` 8, the read pointer
synchronizers 7, ``release_addr`` 5, and three others, one of them in the
packer (``u_link_tx.skid_empty``).
The replay of egress messages after a link reset releases an entry in the
cycle in which the packer reports it taken whole, and that report is
``ltx_valid && ltx_ready``. The release moves the read, take and Gray
pointers in the same cycle. The repair of placement could not shorten the
path (RSZ-0062), and the clock stage's repair left -59.0 ps on
``u_ereq_queue.read_addr_copy[5]``. The fix is to release only entries whose
done flag is already registered, a cycle later.

The global route stage found 20,081 endpoints short of its 18 ps hold
margin and inserted 17,859 hold buffers (+5.5% of area), which took the
utilization to 73.8% against 66.5% in the trial of 2cd109b
(runs/trial_constraints.rst). The stage ended with setup at -270.8 ps and
hold at -262.6 ps after its last slew repair and legalization; those
final paths were not read. The starting utilization of 57.4% (release
1.2's RTL: 53.0% in the same outline) leaves repair little room.

Not run: detailed route, the ECO stage, the final stage, the own checks
and the sign-off.
