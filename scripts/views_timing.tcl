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
read_spef $spef

# a driver with loads but no parasitics means a truncated or foreign SPEF;
# only the nets of unread inputs may be left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set section ""
set unloaded 0
set missing {}
foreach text [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $text -> section]} {
    continue
  }
  set name [string trim $text]
  if {$name eq ""} {
    continue
  }
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [$block findITerm $name]
  }
  if {$section eq "unannotated" && $term ne "NULL" && [$term getNet] ne "NULL"
      && [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] == 1} {
    incr unloaded
  } else {
    lappend missing "$name ($section)"
  }
}
if {[llength $missing]} {
  error "views: [llength $missing] drivers with loads lack parasitics in $spef: [lrange $missing 0 4]"
}
puts "views: $corner parasitics from $spef, $unloaded drivers without loads unannotated"
read_constraints $constraints

if {[info exists ::env(VIEWS_LIBERTY)]} {
  write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIBERTY)
  puts "views: wrote $::env(VIEWS_LIBERTY)"
}
if {[info exists ::env(VIEWS_SDC)]} {
  write_sdc -no_timestamp $::env(VIEWS_SDC)
  puts "views: wrote $::env(VIEWS_SDC)"
}
