set clocks_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Both neighbours balance their trees to 350 ps at SS, and build them from
# the same kit's buffers on the same metal as the block. At TT and FF their
# latency is bounded from above by 350 ps times 0.81 and 0.70, above every
# ratio to SS that the block's own trees have shown, because a later
# neighbour clock is the harder case for the output hold side and the input
# setup side, and the input hold side stays at 0 while the bound is above
# the block's own arrival.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set neighbour_latency [dict get {slow 350 typical 284 fast 245} $corner_role]

# tree or its estimate
if {$clocks_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency $estimated_latency [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so their arcs take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Each call of the budget library walks every register of every clock (12 to
# 22 s on the placed block), and the tree cannot change while the
# constraints are read, so each result is kept for the rest of this read.
# The next read starts afresh here.
set measured {}
proc measure_once {args} {
  global measured
  if {![dict exists $measured $args]} {
    dict set measured $args [{*}$args]
  }
  return [dict get $measured $args]
}

proc interface_ports {direction patterns} {
  return [get_ports -filter "direction == $direction" $patterns]
}

# budget against the block's own mean clock arrival
proc port_budget {clock budget patterns} {
  set outside [measure_once at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [interface_ports input $patterns]
  set_input_delay {*}$outside -min 0 [interface_ports input $patterns]
  set_output_delay {*}$outside -max $budget [interface_ports output $patterns]
  set_output_delay {*}$outside -min 0 [interface_ports output $patterns]
}

# the neighbour's tree is balanced to its own latency, so its registers
# launch and capture that much later than ours; the difference is added to
# the input -max and to the output hold side, and never taken off the budget
proc neighbour_budget {clock budget patterns} {
  global clocks_built estimated_latency neighbour_latency
  if {$clocks_built} {
    set corner ""
    if {[info exists ::flow_corner]} {
      set corner $::flow_corner
    }
    set block_arrival [measure_once mean_clock_arrival $clock $corner]
  } else {
    set block_arrival $estimated_latency
  }
  set offset [expr {$neighbour_latency - $block_arrival}]
  set outside [measure_once at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {max($budget, $budget + $offset)}] [interface_ports input $patterns]
  set_input_delay {*}$outside -min [expr {min(0.0, $offset)}] [interface_ports input $patterns]
  set_output_delay {*}$outside -max [expr {max($budget, $budget - $offset)}] [interface_ports output $patterns]
  set_output_delay {*}$outside -min [expr {min(0.0, -$offset)}] [interface_ports output $patterns]
}
