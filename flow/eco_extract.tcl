source [file dirname [info script]]/setup.tcl
load_stage 5_2_route
set block [ord::get_db_block]

# A net that shares its name with an instance, as the split cfg_clk gates'
# copies and their clock nets did on databases of release_13 and before, is
# taken by the parasitics reader for an instance's pin and by a netlist for
# one object, so such nets are renamed before the extraction
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_clock
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"

# The extractor orders the wires of every net as it goes, and that drops
# the router's patches (242,812 on release_2's routed database, 3 left), so
# it runs in a session of its own and the routed database is never saved
# after it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_start.spef
