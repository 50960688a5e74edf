name,figure,value
csa,bench_egress_cycles_per_flit,8
csa,bench_filter_cycles_per_op,0.995
csa,bench_ingress_cycles_per_flit,8
csa,bench_snoop_miss_latency_cycles,17
csa,cell_area_um2,25904.1
csa,core_area_um2,39208.5
csa,die_area_um2,40086.6
csa,excepted_endpoints,147154
csa,exceptions,50
csa,hold_slack_ns,0.004258
csa,max_delays_ns,1
csa,period_ns,1
csa,power_mw,142.834
csa,setup_slack_ns,0.003234
csa,synth_cells,137379
csa,timed_endpoints,227341
csa,wire_length_um,1.2839e+06
