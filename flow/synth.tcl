yosys -import
source [file dirname [info script]]/libs.tcl

set top $::env(FLOW_TOP)
set out_dir $::env(FLOW_DIR)
file mkdir $out_dir
set slow_libs [kit_libs SS]

# kit cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(FLOW_SOURCES)
hierarchy -check -top $top

# the clock controllers instantiate their gates and multiplexers from the kit
setattr -set keep 1 t:*_ASAP7_75t_*

# no full-adder map and no coarse abc pass, so that one delay-driven abc run
# maps all the logic over the three flavours; registers stay out of the
# memories' read ports, where they lose their names
synth -flatten -noabc -nordff -top $top -run :coarse

# the coarse steps of synth, with memories kept at their own width, so that
# each word of a register array keeps its own name
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
# state machines keep the RTL's codes: recoded to one hot, the snoop filter's
# turn and the link reset controller's state give their names to bits of
# another meaning, and the rtl check then pairs little of the link domain
fsm -norecode
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
# synthesis takes the packer's response tags to start at zero, as the rtl
# check does for every register without reset: each write sets their queue
# field to TAG_ERSP, and from an unknown start the field is tied high
memory_collect
setundef -zero -params t:\$mem_v2 n:u_link_tx.rsp_tags %i
memory -nomap -nordff -nowiden
opt_clean

# the fine steps of synth, with the words of the header queues' counters kept
# apart: merged, the top bit of a binary count and of its Gray copy leaves one
# of the two without a partner in the rtl check
opt -fast -full
memory_map
setattr -set keep 1 c:*_queue.read_bin* c:*_queue.read_gray* c:*_queue.write_bin* c:*_queue.write_gray* %u %u %u t:$*dff* %i
opt -full
techmap
opt -fast
hierarchy -check
stat
check
opt -purge

# clock gates in place of the enable muxes, their test enable tied low until
# the scan swap; a gate is used from five registers up, where its clock pin
# (2.1 fF) loads the tree less than theirs (0.46 fF each) and its area is
# below that of the muxes it replaces
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 5

# register names survive for equivalence
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

setundef -zero

# lvt first, so that flops and buffers take the main flavour
set constraint_file $out_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell BUFx4_ASAP7_75t_L"
puts $stream "set_load 5.0"
close $stream
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
# slvt buffers and inverters are kept out of the map, since abc buffers
# every fanout with the fastest cell and the limit counts cells
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -dont_use BUFx*_ASAP7_75t_SL -dont_use INVx*_ASAP7_75t_SL -constr $constraint_file -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $out_dir/synth_stat.txt stat {*}$liberty_args

# flavour shares, with slvt held to its limit of 28% of cells
proc count_cells {pattern} {
  set names [string trim [tee -q -s result.string select -list $pattern]]
  return [llength [split $names "\n"]]
}
set total [count_cells t:*_ASAP7_75t_*]
set slvt [count_cells t:*_ASAP7_75t_SL]
set share [expr {100.0 * $slvt / $total}]
set stream [open $out_dir/synth_cells.txt w]
puts $stream [format "cells %d\nslvt %d\nslvt_pct %.1f" $total $slvt $share]
close $stream
log [format "cells %d, slvt %d (%.1f%%)" $total $slvt $share]
if {$share > 28.0} {
  error [format "slvt is %.1f%% of cells, above 28%%" $share]
}
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
