source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
load_stage 4_1_global
read_constraints $constraints
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# electrical repair and timing-driven placement
repair_design
report_step "repair_design"
global_placement -density $place_density -skip_io -timing_driven -incremental
estimate_parasitics -placement
repair_design
report_step "timing-driven placement and repair_design"

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
report_step "detailed placement"

save_stage 4_2_resized
estimate_parasitics -placement
report_worst_slack -max
report_tns
