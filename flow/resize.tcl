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
foreach port $held_ports {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set base [string map {[ _ ] {}} [$bterm getName]]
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
