source [file dirname [info script]]/setup.tcl
load_stage 4_place
read_constraints $constraints
set_routing_layers -signal M2-M7 -clock M5-M7

# trial tree of slvt clock buffers on upper metal
set_dont_use {}
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/BUFx12_ASAP7_75t_SL */BUFx24_ASAP7_75t_SL}]
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints $constraints
save_stage 5_cts_trial
