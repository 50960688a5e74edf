Run route_1: detailed route of grt_2, not finished in the session
=================================================================

The detailed route stage (``flow/detail_route.tcl`` of commit cc13697) ran
on the database of run grt_2 with 14 threads in ``build/flow2``. Its first
start stopped at once, because the router no longer takes layer limits as
its own options::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone. The second start
took 12 minutes for pin access and then ran its iterations:

==========  ==========  ===========
iteration   violations  elapsed
==========  ==========  ===========
0           41,882      34 min 24 s
1           5,500       38 min 38 s
2           4,021       27 min 11 s
3           258         13 min 15 s
4           87          2 min 21 s
5 to 7      72, 66, 66  1 to 6 min each
8 to 12     42          1 to 5 min each
==========  ==========  ===========

The router needed 28 to 34 GB. From iteration 8 on, 42 violations stayed,
and the router runs to its 64th iteration unless they clear, which at one
to six minutes an iteration would end after the session. The run was left
going; no routed database had been written when this record was made, so
none of the sign-off's layout, timing or deck checks has run on a routed
database, and the markers have not been read.

Three things will shorten the next run. The clock stage now buffers the
cloned gates' test enables, so the 1,136 slew misses of grt_2 go before
routing. The flow should bound the router's iterations
(``-droute_end_iter``) and repair what is left in the ECO stage, so that a
stall costs minutes rather than the rest of a session. And the 42 markers,
once read, say whether the clock trunk's double-width rule or the macros'
pins are the cause.
