name,figure,value
csa,bench_egress_cycles_per_flit,8
csa,bench_filter_cycles_per_op,0.991
csa,bench_ingress_cycles_per_flit,8
csa,bench_snoop_miss_latency_cycles,17
csa,cell_area_um2,22448.5
csa,core_area_um2,38331.7
csa,die_area_um2,39200
csa,excepted_endpoints,10544
csa,exceptions,47
csa,hold_slack_ns,0.002701
csa,max_delays_ns,1
csa,period_ns,1
csa,power_mw,136.297
csa,setup_slack_ns,0.007134
csa,synth_cells,119949
csa,timed_endpoints,168326
csa,wire_length_um,1.07685e+06
