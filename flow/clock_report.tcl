source [file dirname [info script]]/setup.tcl
load_stage 5_cts_trial
set ::clock_tree_built 1
read_constraints $constraints
estimate_parasitics -placement

report_clock_latency
report_clock_skew -setup

# mean arrival at each corner, and its ratio to the slow one
set mode [file rootname [lindex [split [file tail $constraints] _] end]]
set summary [open $flow_dir/5_clocks_$mode.txt w]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set slow [mean_clock_arrival $name slow]
  foreach corner $corners {
    set mean [mean_clock_arrival $name $corner]
    puts $summary [format "mean arrival %s %s: %.1f ps, %.3f of slow" $name $corner $mean [expr {$mean / $slow}]]
  }
}
close $summary
