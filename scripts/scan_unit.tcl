source flow/libs.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [kit_libs SS] {
  read_liberty $lib
}
read_verilog $::env(SCAN_UNIT_NETLIST)
link_design scan_top

initialize_floorplan -utilization 30 -aspect_ratio 1.5 -core_space 2 -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
source flow/scan_swap.tcl

place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.6
source flow/scan_stitch.tcl

write_verilog $::env(SCAN_UNIT_OUTPUT)
