source [file dirname [info script]]/libs.tcl
set_thread_count $::env(FLOW_THREADS)

set top $::env(FLOW_TOP)
set flow_dir $::env(FLOW_DIR)
set constraints $::env(FLOW_SDC)
set flow_corner slow

# libraries
source $platform_dir/liberty_suppressions.tcl
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners

# With SE held at 1 (shift), the condition on the clock gates' falling arc
# disables their unconditional arc, and OpenSTA passes no rising edge to the
# registers behind them. A run-time copy of each sequential library drops that
# condition, as sign-off does.
proc timer_view {lib} {
  global flow_dir
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    return $lib
  }
  file mkdir $flow_dir/liberty
  set copy $flow_dir/liberty/[file tail $lib]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  return $copy
}

foreach corner $corners {
  foreach lib [concat [kit_libs [dict get {slow SS typical TT fast FF} $corner]] $macro_libs] {
    read_liberty -corner $corner [timer_view $lib]
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

proc load_stage {name} {
  global flow_dir
  read_db $flow_dir/$name.odb
  set_design_settings
}

proc set_design_settings {} {
  global dont_use_cells
  set_parasitics_settings
  set_dont_use $dont_use_cells
  # the ban on SDF* keeps synthesis off the scan flops; once the floorplan
  # has swapped them in, repair may size them and change their flavour,
  # since a weak SDFHx1 drove the root of 200-load trees on the worst paths
  # (runs/scan_sizes.rst)
  unset_dont_use [get_lib_cells {*/SDFHx1_* */SDFHx2_* */SDFHx3_* */SDFHx4_*}]
}

# parasitics estimate
proc set_parasitics_settings {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # clock wires run on M5 and above, far below the platform's clock resistance
  set_wire_rc -clock -layer M5
}

# placement density, kept through repair and timing-driven placement
set place_density 0.60

# a constraint that names nothing or a tool warning stops the run
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "constraints: $message"
  }
  if {[regexp -line {^.*(WARNING|Warning).*$} $log line]} {
    error "constraints: $line"
  }
}

# Constraints of another mode, in place of those read. OpenSTA can neither
# replace nor unset an input delay that has a reference pin, so the timer is
# cleared, parasitics included, and the port-budget helper forgets the delays
# it has seen. The parasitics are set again by the given command before the
# constraints are read, because the port budgets take the tree's arrival.
proc read_mode_constraints {file parasitics} {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  uplevel #0 $parasitics
  read_constraints $file
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}

# time since the stage began, for the log
set stage_start [clock seconds]
proc report_step {name} {
  global stage_start
  puts [format "step %s: %d s" $name [expr {[clock seconds] - $stage_start}]]
}
