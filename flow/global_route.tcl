source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rail_vias.tcl
load_stage 5_cts
set ::clock_tree_built 1
set sdc_dir [file dirname $constraints]
read_constraints $constraints

# signals on M2 to M7; clock leaves from M4 up, since M2 and M3 are twice as
# resistive; M8 and M9 carry only the grid
set_routing_layers -signal M2-M7 -clock M4-M7
# route_1 spent 73 minutes in its first two detailed passes (41,882 and 5,500
# markers) with M2 and M3 at 43% and 50% of their global capacity and M5 to
# M7 at 23% and less; these adjustments moved 185,000 and 161,000 units of
# demand off M2 and M3 on the database of cts_4, with no overflow (runs/grt_adjust.rst)
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1

# scan flops whose hidden V1 cuts would stand beside the grid's rail vias
# are turned before routing, and again after each legalization
clear_rail_vias $flow_dir/cell_v1.txt
global_route -congestion_iterations 100 \
  -congestion_report_file $flow_dir/5_1_congestion.rpt
report_step "global route"

# repair on the routed estimate, with the changed nets routed again
proc reroute_changes {} {
  global_route -start_incremental
  detailed_placement
  clear_rail_vias $::flow_dir/cell_v1.txt
  global_route -end_incremental -congestion_report_file $::flow_dir/5_1_congestion_incremental.rpt
  estimate_parasitics -global_routing
}

# Hold repair inserts its buffers one at a time, and on global-route
# parasitics each buffer had FastRoute pass over the whole grid again (0.65 s
# a buffer, 97% of a 2,274 s functional repair). The repair runs inside
# an incremental route instead, with its changed nets estimated from
# placement, and they are routed together after it. Those estimates left
# hold up to 11 ps short on a few dozen endpoints, which a second repair on
# the routed estimate takes up.
proc repair_hold_rerouted {margin} {
  if {[worst_slack -min] >= $margin} {
    return
  }
  global_route -start_incremental
  est::set_parasitics_src placement
  repair_timing -hold -hold_margin $margin
  detailed_placement
  clear_rail_vias $::flow_dir/cell_v1.txt
  global_route -end_incremental -congestion_report_file $::flow_dir/5_1_congestion_incremental.rpt
  est::set_parasitics_src global_routing
  estimate_parasitics -global_routing
  if {[worst_slack -min] < $margin} {
    repair_timing -hold -hold_margin $margin
    reroute_changes
  }
}

# the port budgets take the block's mean clock arrival when the constraints
# are read, so they are read again once the clock nets have parasitics,
# which reading them leaves in place
estimate_parasitics -global_routing
read_constraints $constraints
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# the cloned clock gates' test enables hang on scan_en, which the functional
# constraints hold at 0; grt_3 left 644 of them at up to 761 ps of slew
# (196 loads on one BUFx24), so scan_en is freed for this repair too
unset_case_analysis [get_ports scan_en]
# release_2 routed with 31 pins over the slew limit at SS, all met on this
# estimate, so repair kept 10% of the limit in hand. release_5 routed with 2
# pins over it; scan_out_2_buffer/A read 285.9 ps on this estimate and
# 320.4 ps on the extraction, 12% more, so the margin is now 20%.
set slew_margin 20
repair_design -slew_margin $slew_margin
# held at 0 again as the constraints hold it, since reading them again would
# only measure the same tree
set_case_analysis 0 [get_ports scan_en]
reroute_changes
report_step "repair design"

# Setup slack of grt_3's critical endpoints fell by up to 14.4 ps from this
# estimate to the extraction of route_2 (4.3 ps for 95 of 100), so repair
# aims 15 ps above zero.
set setup_margin 15
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
reroute_changes
report_step "setup repair"

# Hold at FF fell by up to 19.4 ps from this estimate to the extraction of
# release_2's routing (10.0 ps here, -9.4 ps there in func, -6.6 and -4.2 ps
# in capture and shift), worst on the lrx_data inputs. The margin takes
# the drift of all but the worst few, which the ECO stage's swaps take up.
set hold_margin 18
repair_hold_rerouted $hold_margin
report_step "hold repair"

# Hold in the test modes. The scan inputs, and the paths between the link
# and emulator trees that the shift clock joins, are timed in shift mode
# alone, and the tester's register ports against test_clk in capture mode.
# Each repair keeps setup in its own mode only: run last on a copy of grt_3,
# its buffers on etx_ready took functional setup to -101.6 ps, so the
# functional setup repair comes after it.
set mode_hold {}
foreach mode {shift capture} {
  read_mode_constraints $sdc_dir/csa_$mode.sdc {estimate_parasitics -global_routing}
  set before [worst_slack -min]
  repair_hold_rerouted $hold_margin
  lappend mode_hold $mode $before [worst_slack -min]
  report_step "$mode hold repair"
}
set capture_setup [worst_slack -max]
read_mode_constraints $constraints {estimate_parasitics -global_routing}

# grt_3's 1,609 hold buffers took setup from +5.0 to -21.6 ps
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
reroute_changes
report_step "setup repair after hold"

# The other pin of release_5, u_emu_rx.beat_data[134]/D, was already over
# the limit on this estimate at the end of the stage (365.7 ps, the one slew
# violation the stage reported): the hold and setup repairs after the slew
# repair had left it, a BUFx4 at the east edge driving 130 um of wire to its
# register. Slew is repaired once more after them, with hold kept again.
unset_case_analysis [get_ports scan_en]
set slew_before [sta::max_slew_violation_count]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
reroute_changes
repair_hold_rerouted $hold_margin
report_step "last slew repair"

check_placement -verbose
global_connect
check_antennas -report_file $flow_dir/5_1_antennas.rpt
save_stage 5_1_grt

puts [format "global_route: setup wns %.1f to %.1f ps, tns %.0f ps, hold wns %.1f to %.1f ps" \
  $setup_before [worst_slack -max] [total_negative_slack -max] $hold_before [worst_slack -min]]
foreach {mode before after} $mode_hold {
  puts [format "global_route: %s hold wns %.1f to %.1f ps" $mode $before $after]
}
puts [format "global_route: capture setup wns %.1f ps before the last setup repair" $capture_setup]
puts [format "global_route: %d slew violations before the last slew repair" $slew_before]
puts [format "global_route: %d slew, %d capacitance and %d fanout violations, design area %.0f um2, utilization %.1f%%" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
  [expr {1e12 * [rsz::design_area]}] [expr {100 * [rsz::utilization]}]]
