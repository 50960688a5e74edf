source [file join [file dirname [info script]] .. flow setup.tcl]

set corner [lindex $corners 0]
read_db $::env(OCC_ODB)
set_design_settings

set spef $::env(OCC_SPEF)
if {[file exists $spef]} {
  read_spef $spef
  puts "occ_sdf: $corner parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "occ_sdf: $corner parasitics estimated from placement, no $spef"
}

# only the port drive and load are taken from the constraints, because the
# simulation goes through every mode and no case analysis may hold a select
set stream [open [file join [file dirname [info script]] .. constraints csa_common.sdc]]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    eval $line
  }
}
close $stream
write_sdf -gzip -no_timestamp -digits 2 $::env(OCC_SDF)
puts "occ_sdf: wrote $::env(OCC_SDF)"

if {[info exists ::env(OCC_NETLIST)] && ![file exists $::env(OCC_NETLIST)]} {
  write_verilog $::env(OCC_NETLIST)
  puts "occ_sdf: wrote $::env(OCC_NETLIST)"
}
