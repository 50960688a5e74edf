source [file dirname [info script]]/setup.tcl
load_stage 6_final

# the kit has one set of extraction rules, so both corners take the same
# parasitics and differ only in their cells
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $flow_dir/6_final_$corner.spef
}
