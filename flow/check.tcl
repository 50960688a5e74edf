source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
load_stage 4_1_global
read_constraints $constraints
check_constraints

set mode [file rootname [lindex [split [file tail $constraints] _] end]]
set stream [open $flow_dir/4_1_check_$mode.txt w]
puts $stream "$mode: [file tail $constraints] read without a warning, check_setup clean on 4_1_global"
close $stream
