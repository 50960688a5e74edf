source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
load_stage 3_pdn
read_constraints $constraints
set_routing_layers -signal M2-M7 -clock M2-M7

check_constraints
check_supplies
check_macros

# global placement
set density 0.60
global_placement -density $density -skip_io

# scan chains by location, then the checks again on the stitched netlist
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  set ::env(SCAN_CHAIN_FILE) $flow_dir/scan_chains.txt
  source $scan_stitch
}
save_stage 4_1_global
check_constraints
estimate_parasitics -placement

if {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global"} {
  exit
}

# electrical repair and timing-driven placement
repair_design
global_placement -density $density -skip_io -timing_driven -incremental
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage 4_place
report_worst_slack -max
report_tns
