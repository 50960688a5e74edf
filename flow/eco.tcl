source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/rail_vias.tcl
load_stage 5_2_route
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# parasitics extracted from the routing, the same at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_start.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/5_3_eco_start.spef
}
set ::clock_tree_built 1
read_constraints $constraints
report_step "extraction"

# each net's pins and their places, to find the nets whose wires must go
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# The test enables of the cloned clock gates hang on the scan_en net, which
# the functional constraints hold at 0, so repair_design passed them by and
# some branches carry over 600 gates. They are buffered with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints $constraints
report_step "repair design"

repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 5

# grt_3 ended its setup repair at +5.0 ps and its hold repair's 1,609
# buffers took it to -21.6 ps, so setup is repaired once more
repair_timing -setup -repair_tns 100 -setup_margin 5
report_step "timing repair"

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] \
    && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# legalization sets cells to their row's orientation again
clear_rail_vias $flow_dir/cell_v1.txt
check_placement -verbose

# wires of every net whose pins changed or moved go back to the router
set changed 0
dict for {name terms} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/5_3_congestion.rpt
report_step "global route"

detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -or_seed 7 -verbose 1 \
  -droute_end_iter 20
report_step "detailed route"
global_connect
check_supplies
save_stage 5_3_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}
read_constraints $constraints
puts [format "eco: setup wns %.1f to %.1f ps, hold wns %.1f to %.1f ps, slew violations %d to %d" \
  $setup_before [worst_slack -max] $hold_before [worst_slack -min] $slew_before [sta::max_slew_violation_count]]
