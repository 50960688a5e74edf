source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
load_stage 4_2_resized
read_constraints $constraints
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
set setup_before [worst_slack -max]
set tns_before [total_negative_slack -max]

# Repair runs in rounds until a round changes nothing or the time given is
# spent. The time is checked between rounds only, because repair_timing has no
# time limit and its iteration limit did not stop it; one round took 3 to 5
# minutes on this netlist.
proc repair_rounds {minutes args} {
  set deadline [expr {[clock seconds] + 60 * $minutes}]
  set rounds 0
  while {[clock seconds] < $deadline} {
    incr rounds
    if {![repair_timing {*}$args]} {
      break
    }
    estimate_parasitics -placement
  }
  return $rounds
}

# Setup at both corners. Critical endpoints of cts_5 lost up to 30.8 ps of
# setup slack (25.3 ps for 95 of 100) from the placement estimate to the
# extraction of route_2, so repair aims 30 ps above zero.
set setup_rounds [repair_rounds 20 -setup -repair_tns 100 -setup_margin 30]
report_step "setup repair"

# hold, which binds at the fast corner, with a margin for the
# difference between estimated and extracted parasitics
set hold_rounds [repair_rounds 5 -hold -hold_margin 10]
report_step "hold repair"

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
report_step "detailed placement"

save_stage 4_place
estimate_parasitics -placement
puts [format "repair_timing: setup wns %.1f to %.1f ps, tns %.0f to %.0f ps in %d rounds" \
  $setup_before [worst_slack -max] $tns_before [total_negative_slack -max] $setup_rounds]
puts [format "repair_timing: hold wns %.1f ps after %d rounds, design area %.0f um2, utilization %.1f%%" \
  [worst_slack -min] $hold_rounds [expr {1e12 * [rsz::design_area]}] [expr {100 * [rsz::utilization]}]]
puts [format "repair_timing: %d slew, %d capacitance and %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# placed cells and the slvt share, which is held to 28% of cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "repair_timing: %d cells with taps, slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
