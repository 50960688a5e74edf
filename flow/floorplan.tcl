source [file dirname [info script]]/setup.tcl

read_verilog $flow_dir/1_synth.v
link_design $top
set_design_settings
read_constraints $constraints

# abc builds its buffer trees without knowing the placement; they are taken
# out here, and repair_design buffers the placed netlist instead
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area of the scan-ready netlist: each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# the outline frozen with the RTL, which 53% of the core in cells and macros
# and a die 1.5 times as tall as wide gave for its netlist
set margin 1.08
set die_width 163.512
set die_height 245.160
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# line-buffer macros by the clock that writes them: link_clk for ingress
proc clock_sources {pin} {
  set names {}
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
    lappend names [get_full_name $start]
  }
  return $names
}
set ingress {}
set egress {}
set filter {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $macros] {
  set inst [lindex $entry 1]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend filter $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {"link_clk" in [clock_sources [get_pins [$inst getName]/wclk]]} {
      lappend ingress $inst
    } else {
      lappend egress $inst
    }
  }
}
puts "floorplan: [llength $ingress] ingress, [llength $egress] egress and [llength $filter] filter macros"

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro puts the pins on tracks, which can move a macro across the
# core edge; it is then stepped back inside by one M4 track at a time
proc place_inside {inst x y orientation} {
  set block [$inst getBlock]
  set core [$block getCoreArea]
  set step [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus PLACED
  for {set tries 0} {$tries < 8} {incr tries} {
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    if {[$box xMax] > [$core xMax]} {
      $inst setLocation [expr {$origin_x - $step}] $origin_y
    } elseif {[$box yMax] > [$core yMax]} {
      $inst setLocation $origin_x [expr {$origin_y - $step}]
    } elseif {[$box xMin] < [$core xMin]} {
      $inst setLocation [expr {$origin_x + $step}] $origin_y
    } elseif {[$box yMin] < [$core yMin]} {
      $inst setLocation $origin_x [expr {$origin_y + $step}]
    } else {
      break
    }
  }
  $inst setPlacementStatus FIRM
}

proc place_row {macros x y orientation} {
  foreach inst $macros {
    place_inside $inst $x $y $orientation
    set x [expr {$x + [lindex [size_of $inst] 0] + 5.0}]
  }
}

# line-buffer rows flush with the north and south core edges, 5 um apart,
# mirrored so that their clock pins face the core centre
lassign [size_of [lindex $ingress 0]] macro_width macro_height
set row_width [expr {[llength $ingress] * $macro_width + ([llength $ingress] - 1) * 5.0}]
set row_x0 [expr {($core_x0 + $core_x1 - $row_width) / 2}]
set row_x1 [expr {$row_x0 + $row_width}]
place_row $ingress $row_x0 [expr {$core_y1 - $macro_height}] MX
place_row $egress $row_x0 $core_y0 R0

# filter macros inside the west band at mid-height, pins facing east and
# clock pins towards the controller between them
set band 15.0
set middle [expr {($core_y0 + $core_y1) / 2}]
set filter_height [lindex [size_of [lindex $filter 0]] 1]
place_inside [lindex $filter 0] [expr {$core_x0 + $band}] [expr {$middle + 2.5}] R180
place_inside [lindex $filter 1] [expr {$core_x0 + $band}] [expr {$middle - 2.5 - $filter_height}] MY

# ports in name order, control before the data buses
proc ports_of {patterns} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set bit 0
        regexp {^([^\[]*)} $name -> base
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend found [list [string match *_data $base] $base $bit $name]
        break
      }
    }
  }
  set names {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $found]]] {
    lappend names [lindex $entry 3]
  }
  return $names
}

# pins spread evenly from one point of an edge to another, on the layer's tracks
proc place_edge {names edge from to} {
  global die_width die_height
  set layer [dict get {west M4 east M4 north M5 south M5} $edge]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set position $from
  foreach name $names {
    set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      west {set location [list 0 $track]}
      east {set location [list $die_width $track]}
      north {set location [list $track $die_height]}
      south {set location [list $track 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# west: link_clk at the middle, lrx above, ltx below
place_edge {link_clk link_rst_n} west $middle [expr {$middle - 0.96}]
place_edge [ports_of lrx_*] west [expr {$middle + 2.0}] [expr {$core_y1 - 1.0}]
place_edge [ports_of ltx_*] west [expr {$middle - 2.0}] [expr {$core_y0 + 1.0}]

# east: emu_clk at the middle, etx above, erx below
place_edge {emu_clk emu_rst_n} east $middle [expr {$middle - 0.96}]
place_edge [ports_of etx_*] east [expr {$middle + 2.0}] [expr {$core_y1 - 1.0}]
place_edge [ports_of erx_*] east [expr {$middle - 2.0}] [expr {$core_y0 + 1.0}]

# north: registers east of the ingress row, cfg_clk first
place_edge [concat {cfg_clk cfg_rst_n} [ports_of csr_*]] north [expr {$row_x1 + 2.0}] [expr {$core_x1 - 1.0}]

# south: test pins either side of the egress row
place_edge [concat {test_clk test_mode scan_en} [ports_of scan_in*]] south [expr {$row_x0 - 2.0}] [expr {$core_x0 + 1.0}]
place_edge [ports_of scan_out*] south [expr {$row_x1 + 2.0}] [expr {$core_x1 - 1.0}]

# Each clock controller is kept in a region of 6 x 6 um inside the core beside
# its clock pin, because the placer otherwise pulls it towards its registers
# and the port net alone then costs over 100 ps of insertion. Other cells may
# share the region. The controller is found by the multiplexer that the clock
# port reaches.
proc clock_multiplexer {port} {
  global block
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      return [$iterm getInst]
    }
  }
  error "floorplan: $port reaches no clock multiplexer"
}
set side [expr {round(6.0 * $dbu)}]
set core_box [$block getCoreArea]
foreach port {link_clk emu_clk cfg_clk} {
  set multiplexer [clock_multiplexer $port]
  set prefix [string range [$multiplexer getName] 0 [string last . [$multiplexer getName]]]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  switch [dict get {link_clk west emu_clk east cfg_clk north} $port] {
    west {set box [list [$core_box xMin] [expr {$pin_y - $side / 2}] [expr {[$core_box xMin] + $side}] [expr {$pin_y + $side / 2}]]}
    east {set box [list [expr {[$core_box xMax] - $side}] [expr {$pin_y - $side / 2}] [$core_box xMax] [expr {$pin_y + $side / 2}]]}
    north {set box [list [expr {$pin_x - $side / 2}] [expr {[$core_box yMax] - $side}] [expr {$pin_x + $side / 2}] [$core_box yMax]]}
  }
  set region [odb::dbRegion_create $block ${port}_controller]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${port}_controller]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: $members cells of [string trimright $prefix .] beside $port"
}

# taps, with the rows cut 1 um clear of every macro
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# scan flops in place of plain ones
set scan_swap [file join [file dirname [info script]] scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "floorplan: scan-ready cells and taps %.1f um2, utilization %.1f%%" \
  $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

save_stage 2_floorplan
