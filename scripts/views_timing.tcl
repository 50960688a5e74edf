source [file join [file dirname [info script]] .. flow setup.tcl]

# one corner and one mode per session, so that each view keeps its own delays
set corner [lindex $corners 0]
set flow_corner $corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built [expr {[info exists ::env(VIEWS_CLOCKS_BUILT)] ? $::env(VIEWS_CLOCKS_BUILT) : 1}]

read_db $::env(VIEWS_ODB)
set_design_settings

# parasitics before the constraints, whose port budgets follow the mean clock arrival
set spef $::env(VIEWS_SPEF)
if {[file exists $spef]} {
  read_spef $spef
  puts "views: $corner parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "views: $corner parasitics estimated from placement, no $spef"
}
read_constraints $constraints

if {[info exists ::env(VIEWS_LIBERTY)]} {
  write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIBERTY)
  puts "views: wrote $::env(VIEWS_LIBERTY)"
}
if {[info exists ::env(VIEWS_SDC)]} {
  write_sdc -no_timestamp $::env(VIEWS_SDC)
  puts "views: wrote $::env(VIEWS_SDC)"
}
