source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
load_stage 3_pdn
read_constraints $constraints
set_routing_layers -signal M2-M7 -clock M2-M7

check_constraints
check_supplies
check_macros

# global placement
global_placement -density $place_density -skip_io
report_step "global placement"

# scan chains by location
set ::env(SCAN_CHAIN_FILE) $flow_dir/scan_chains.txt
source [file join [file dirname [info script]] scan_stitch.tcl]

# a tie cell beside each constant input, in place of the single tie of each
# value that synthesis left
foreach {cell pin} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$pin
}
global_connect

# the stitched netlist checked again
check_constraints
check_supplies pins
check_macros
report_step "checks"

save_stage 4_1_global
