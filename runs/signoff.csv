name,figure,value
csa,bench_egress_cycles_per_flit,8
csa,bench_filter_cycles_per_op,1.006
csa,bench_ingress_cycles_per_flit,8.02
csa,bench_snoop_miss_latency_cycles,17
csa,cell_area_um2,20334
csa,core_area_um2,38331.7
csa,die_area_um2,39200
csa,excepted_endpoints,10536
csa,exceptions,47
csa,hold_slack_ns,-0.077811
csa,max_delays_ns,1
csa,period_ns,1
csa,power_mw,133.311
csa,setup_slack_ns,-0.023466
csa,synth_cells,117101
csa,timed_endpoints,168047
csa,wire_length_um,980068
