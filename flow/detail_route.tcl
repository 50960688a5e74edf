source [file dirname [info script]]/setup.tcl
load_stage 5_1_grt
set_routing_layers -signal M2-M7 -clock M4-M7

# route_1 reached 42 markers at iteration 8 and no fewer in the next 15, at
# up to 6 minutes an iteration, so the router stops at 20 and the rest is
# left to the ECO stage
detailed_route -output_drc $flow_dir/5_2_route_drc.rpt -or_seed 7 -verbose 1 \
  -droute_end_iter 20
report_step "detailed route"

check_antennas -report_file $flow_dir/5_2_antennas.rpt
save_stage 5_2_route
