source [file dirname [info script]]/setup.tcl
load_stage 5_1_grt
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $flow_dir/5_2_route_drc.rpt -or_seed 7 -verbose 1
report_step "detailed route"

check_antennas -report_file $flow_dir/5_2_antennas.rpt
save_stage 5_2_route
