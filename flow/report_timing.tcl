source [file dirname [info script]]/setup.tcl
load_stage 4_place
read_constraints $constraints
estimate_parasitics -placement

# gates on a path, and of them the buffers and inverters that repair added or abc left
proc logic_depth {path} {
  set gates 0
  set buffers 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    # an output port ends the path with no cell
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    incr gates
    if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
      incr buffers
    }
  }
  return "$gates/$buffers"
}

proc unit_of {name} {
  if {[string first . $name] < 0} {
    return top
  }
  return [lindex [split $name .] 0]
}

set mode [file rootname [lindex [split [file tail $constraints] _] end]]
set summary [open $flow_dir/4_place_${mode}_paths.txt w]
puts $summary "mode $mode, ideal clocks with estimated latency"

# worst and total slack per check and corner, over the failing endpoints
foreach side {max min} {
  foreach corner {slow fast} {
    set total 0.0
    set failing 0
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
    set wns [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    puts $summary [format "%s %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" \
      [dict get {max setup min hold} $side] $corner $wns $total $failing]
  }
}

# every failing endpoint at the slow corner, and the worst path into each unit;
# path objects are freed by the next search, so each line is written at once
set worst {}
set count {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set unit [unit_of [get_full_name [get_property $path endpoint]]]
  dict incr count $unit
  if {![dict exists $worst $unit]} {
    dict set worst $unit [format "%.1f %s %s %s" [get_property $path slack] [logic_depth $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $summary "unit failing worst_ps gates/buffers startpoint endpoint"
dict for {unit line} $worst {
  puts $summary "$unit [dict get $count $unit] $line"
}

# the worst endpoints; a port bounded by set_max_delay alone has no clock
puts $summary "slack_ps gates/buffers clock startpoint endpoint"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock eq "" ? "none" : [get_property $clock name]}]
  puts $summary [format "%.1f %s %s %s %s" [get_property $path slack] [logic_depth $path] $clock_name \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -scenes fast -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns
