source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
load_stage 5_3_eco

# fill without decaps, whose M1 can meet the finished wires; each gap takes
# the fill of its neighbours' threshold voltage (implant), so all three
# flavours are offered
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

save_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
