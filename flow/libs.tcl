set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# kit liberty of one corner (SS, TT, FF) in the flavours used
proc kit_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {L R SL} {
    set flavour [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

set macro_names {fakeregfile_128x64 fakeram_256x64}
set macro_libs {}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
  lappend macro_lefs $platform_dir/lef/$name.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# DFFHQx4 and DFFLQx4 have no scan twin. The platform bars every
# fractional drive to ease congestion, which also takes away the 30 inverting
# functions that the kit has at fractional drive only (OAI211xp5, OAI221xp5,
# AOI31xp67, NAND4xp75 and more): synthesis then builds each from a
# non-inverting gate and inverters, such as 7,706 inverters between a flop's
# QN and an OA211x2 in the netlist of release 1.2. So only the fractional
# drives of functions that the kit also has at x1 or above are barred (the
# names below, from the kit's Liberty), with the hold buffers (HB*) and the
# half adder, which synthesis does not map
set weak_drives {
  AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI22xp33 AOI22xp5 HAxp5
  HB1xp67 HB2xp67 HB3xp67 HB4xp67 INVxp33 INVxp67 NAND2xp33 NAND2xp5
  NAND2xp67 NAND3xp33 NOR2xp33 NOR2xp67 NOR3xp33 OAI21xp33 OAI21xp5
  OAI22xp33 OAI22xp5 XNOR2xp5 XOR2xp5
}
set dont_use_cells {*x1p*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL*}
foreach name $weak_drives {
  lappend dont_use_cells ${name}_ASAP7*
}
