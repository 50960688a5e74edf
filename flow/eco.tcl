source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/rail_vias.tcl
load_stage 5_2_route
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_dir [file dirname $constraints]

# the global route stage's layers and adjustments, so that the changed nets
# are routed against the same capacities
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1

# parasitics extracted from the routing, the same at both corners; the timer
# reads them from the SPEF, so the database drops its own copy
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_start.spef
$block destroyParasitics [$block getNets]
report_step "extraction"

# each net's pins with their cells' places and turns, and masters if asked
proc net_pins {{masters 1}} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set term [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
      if {$masters} {
        lappend term [[$inst getMaster] getName]
      }
      lappend terms $term
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# names of the nets whose pins differ from those recorded
proc changed_nets {before {masters 1}} {
  set names {}
  dict for {name terms} [net_pins $masters] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend names $name
    }
  }
  return $names
}

set pins_before [net_pins]
set places_before [net_pins 0]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Unchanged nets keep their extracted parasitics, and a net that a repair
# changes is estimated from its placement. eco_1 gave the estimator no
# source, so its repairs timed every changed net by wire-load models
# (EST-0027). Global routes cannot serve on the routed database: those taken
# from it miss pins of some nets, and repair_design stops on them (RSZ-0074),
# after a new global_route as well.
est::set_parasitics_src placement

# The timer is cleared at each change of mode and its parasitics go with it,
# so the extraction is read again, ahead of the constraints, whose port
# budgets take the tree's arrival. A net keeps its extracted parasitics while
# its pins stay in place, resized cells included, and the rest are estimated.
proc read_eco_parasitics {} {
  global corners flow_dir places_before
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/5_3_eco_start.spef
  }
  foreach name [changed_nets $places_before 0] {
    set net [sta::find_net $name]
    if {$net ni {NULL {}}} {
      est::estimate_parasitic_net $net
    }
  }
}

proc eco_mode {file} {
  read_mode_constraints $file read_eco_parasitics
}

global_route -start_incremental
read_eco_parasitics
read_constraints $constraints
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]

# The test enables of the cloned clock gates hang on the scan_en net, which
# the functional constraints hold at 0, so repair_design passed them by and
# some branches carry over 600 gates. scan_en is freed for it, though on
# route_2 it still found 36 slew violations where sign-off counts 584.
unset_case_analysis [get_ports scan_en]
repair_design
# held at 0 again as the constraints hold it, since reading them again would
# only measure the same tree
set_case_analysis 0 [get_ports scan_en]
report_step "repair design"

repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 5
report_step "functional repair"

# During a repair the nets of resized cells are estimated as well, so the
# result is judged again on the extraction and repaired once more
eco_mode $constraints
set setup_judged [worst_slack -max]
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 5
report_step "functional repair on the extraction"

# Hold in the test modes, whose scan and tester paths no other mode times.
# Each repair keeps setup in its own mode only. On route_2, functional setup
# fell to -40.8 ps after the shift hold buffers, and stayed at +5.4 ps where
# a capture setup repair (VT swaps) came between.
eco_mode $sdc_dir/csa_shift.sdc
set shift_before [worst_slack -min]
repair_timing -hold -hold_margin 5
eco_mode $sdc_dir/csa_capture.sdc
set capture_before [worst_slack -min]
repair_timing -hold -hold_margin 5
repair_timing -setup -repair_tns 100 -setup_margin 5
set capture_setup [worst_slack -max]
eco_mode $constraints
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 5
set setup_placed [worst_slack -max]
set hold_placed [worst_slack -min]
report_step "test mode hold repair"

# The setup repairs take back some of the shift hold. On route_2 one
# endpoint stayed 5.4 ps short at FF (etx_valid), and one more hold buffer
# for it took functional setup to -7.3 ps, so shift hold is only measured
# here and functional setup is kept.
eco_mode $sdc_dir/csa_shift.sdc
set shift_after [worst_slack -min]
report_step "shift hold after the setup repairs"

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

# wires of every net whose pins changed, moved or turned go back to the router
set changed [changed_nets $pins_before]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/5_3_congestion.rpt
report_step "incremental global route"

# Every net of the routed database has a guide, and in eco_1 the detailed
# router went over the whole die at the pace of a full route and passed
# 31 GB. Only the changed nets keep their guides, so that the router has
# only them to route, and every other net's wires stay as they are. The
# timer's graph and parasitics are dropped before it.
set guided 0
set changed_set {}
foreach name $changed {
  dict set changed_set $name 1
}
foreach net [$block getNets] {
  if {![dict exists $changed_set [$net getName]]} {
    $net clearGuides
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco: $guided of [llength $changed] nets to route have guides"
sta::clear_sta
report_step "timer cleared"

# The detailed router works over the whole die even with guides on the
# changed nets alone (on a copy of route_2 it held 29.7 GB a tenth of the way
# into its first pass), so a round that changed nothing routes nothing.
if {[llength $changed] > 0} {
  detailed_route -output_drc $flow_dir/5_3_eco_drc.rpt -or_seed 7 -verbose 1 \
    -droute_end_iter 20
  report_step "detailed route"
}
global_connect
check_supplies
check_antennas -report_file $flow_dir/5_3_antennas.rpt
save_stage 5_3_eco

# functional figures on the extraction of the new routing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
$block destroyParasitics [$block getNets]
proc read_final_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::flow_dir/5_3_eco.spef
  }
}
read_mode_constraints $constraints read_final_parasitics
puts [format "eco: setup wns %.1f to %.1f ps, hold wns %.1f to %.1f ps, slew violations %d to %d" \
  $setup_before [worst_slack -max] $hold_before [worst_slack -min] $slew_before [sta::max_slew_violation_count]]
puts [format "eco: before routing, setup %.1f ps after the first repair, %.1f ps and hold %.1f ps at the end" \
  $setup_judged $setup_placed $hold_placed]
puts [format "eco: before routing, shift hold %.1f ps, %.1f ps after the setup repairs" \
  $shift_before $shift_after]
puts [format "eco: before routing, capture hold %.1f ps and setup %.1f ps after its repairs" \
  $capture_before $capture_setup]
