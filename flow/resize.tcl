source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
load_stage 4_1_global
read_constraints $constraints
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement

# repair_design leaves nets held by case analysis alone: scan_en, which drives
# every scan flop and clock gate, test_mode and the scan inputs. They are
# released for the repair, with a buffer at each pin that gives repair a net of
# its own, and held again afterwards (func constraints).
set held_ports [get_ports {scan_en test_mode scan_in*}]
unset_case_analysis $held_ports
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set held_buffers {}
foreach port $held_ports {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set base [string map {[ _ ] {}} [$bterm getName]]
  lappend held_buffers ${base}_buffer
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net [[$bterm getNet] getName]] \
    -buffer_name ${base}_buffer -net_name ${base}_buffered \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 1.0}]]
}

# a buffer at each output pin, so that repair can drive the wire from a port
# register that lies far from its pin
buffer_ports -outputs

# buffer_ports names its cells output1, output2 and so on, which the netlist
# reader of the scan shift simulation takes for port declarations; each takes
# the name of its port instead
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^output[0-9]+$} [$inst getName]]} {
      $inst rename [string map {[ _ ] {}} [$bterm getName]]_buffer
    }
  }
}

# Data nets of a few hundred loads and more get a tree of buffers by the
# location of their loads. Slew repair alone buffered them as chains that
# follow the net's route: release_2's responder head select reached its
# 1,866 loads through a chain of 22 buffers in a row (391 ps at SS on the
# routed extraction).
source [file dirname [info script]]/location_tree.tcl
set block [ord::get_db_block]
load_macro_boxes
set location_buffers 0
set fanout_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 200 || [llength [$net getBTerms]] > 0} {
    continue
  }
  # the held ports' own buffers keep the repair above
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] in $held_buffers} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set sinks {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm "" "" $x $y]
  }
  if {$sinks eq ""} {
    continue
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  lassign [location_tree [$net getName]_tree $sinks 24 [expr {30 * $dbu}] \
    [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]] top
  $top connect $net
  incr fanout_nets
}
puts "resize: $fanout_nets nets of 200 loads or more on trees of $location_buffers buffers"
estimate_parasitics -placement

# electrical repair and timing-driven placement, with 5% slew margin
repair_design -slew_margin 5
report_step "repair_design"
global_placement -density $place_density -skip_io -timing_driven -incremental
estimate_parasitics -placement
repair_design -slew_margin 5
set_case_analysis 0 $held_ports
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
puts [format "resize: %d slew, %d capacitance and %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
