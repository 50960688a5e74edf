source [file dirname [info script]]/setup.tcl
load_stage 4_place
read_constraints $constraints
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the multiplexer that a clock port reaches on its functional input
proc clock_multiplexer {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match AO22* [$master getName]] && $pin eq "A1"} {
        return [$iterm getInst]
      }
      if {[string match BUF* [$master getName]] && $pin eq "A"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "cts: $port reaches no clock multiplexer"
}

# register and macro clock pins behind a net, through buffers, which are
# taken out so that the tree starts from the bare net. A register behind a
# clock gate is a sink of its own, tagged with the gate, so that the gate can
# be cloned beside each group of its registers.
proc clock_sinks {net {gate ""}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {$gate ne ""} {
        error "cts: macro pin [$inst getName]/$pin behind clock gate [$gate getName]"
      }
      lappend sinks [list $iterm macro ""]
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      if {$gate ne ""} {
        error "cts: clock gate [$inst getName] behind clock gate [$gate getName]"
      }
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet] $inst]
      $iterm disconnect
    } elseif {$pin eq "CLK"} {
      lappend sinks [list $iterm register $gate]
    } elseif {[string match BUF* [$master getName]] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[clock_sinks $output $gate]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      error "cts: clock net [$net getName] reaches [$inst getName]/$pin"
    }
  }
  return $sinks
}

proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# each branch point drives four quarters of its sinks, down to 4^levels taps
proc split_sinks {sinks levels} {
  if {$levels == 0} {
    return [list leaf $sinks]
  }
  set children {}
  foreach half [halve $sinks] {
    foreach quarter [halve $half] {
      lappend children [split_sinks $quarter [expr {$levels - 1}]]
    }
  }
  return [list node {*}$children]
}

# taps sit at the centre of their sinks, and every branch point at the
# middle of an H over its four children, so that the wires of one level
# are about equally long
proc tree_point {tree} {
  if {[lindex $tree 0] eq "leaf"} {
    set x 0.0
    set y 0.0
    foreach sink [lindex $tree 1] {
      set x [expr {$x + [lindex $sink 3]}]
      set y [expr {$y + [lindex $sink 4]}]
    }
    set count [llength [lindex $tree 1]]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
  }
  set points {}
  foreach child [lrange $tree 1 end] {
    lappend points [tree_point $child]
  }
  lassign [midpoint [lindex $points 0] [lindex $points 1]] x0 y0
  lassign [midpoint [lindex $points 2] [lindex $points 3]] x1 y1
  return [midpoint [list $x0 $y0] [list $x1 $y1]]
}

source [file dirname [info script]]/location_tree.tcl
load_macro_boxes

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# the middle of a port's pin, a micron inside the core
proc port_point {bterm} {
  global block dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inset $dbu
  set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

# a buffer at a clock pin takes over every load of the port's net
proc clock_port_buffer {port master} {
  global block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [place_buffer ${port}_port_buffer $master {*}[port_point $bterm]]
  set output [clock_net ${port}_port]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

# a copy of a clock gate with the same enables, for one group of its
# registers; the first group keeps the original
proc gate_clone {gate} {
  global block gate_master gate_copies
  if {![dict exists $gate_copies [$gate getName]]} {
    dict set gate_copies [$gate getName] 0
    [$gate findITerm CLK] disconnect
    set output [[$gate findITerm GCLK] getNet]
    [$gate findITerm GCLK] disconnect
    odb::dbNet_destroy $output
    $gate swapMaster $gate_master
    return $gate
  }
  set count [dict get $gate_copies [$gate getName]]
  dict incr gate_copies [$gate getName]
  set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$count]
  foreach pin {ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "cts: clock gate [$gate getName] has no net on $pin"
    }
    [$clone findITerm $pin] connect $net
  }
  return $clone
}

# one buffer at each branch point and tap. A tap drives the last level
# itself: a buffer for each group of free registers and a clone of the clock
# gate for each group of gated ones, so that every register is the same
# number of stages from the root.
proc build_branch {prefix tree input {depth 0}} {
  global trunk_masters trunk_nets tap_nets tap_parent_nets leaf_size leaf_span tap_loads
  lassign [tree_point $tree] x y
  set master [lindex $trunk_masters [expr {min($depth, [llength $trunk_masters] - 1)}]]
  set buffer [place_buffer ${prefix}_buffer $master $x $y]
  [$buffer findITerm A] connect $input
  set output [clock_net $prefix]
  [$buffer findITerm Y] connect $output
  if {[lindex $tree 0] eq "node"} {
    lappend trunk_nets $output
    if {[lindex $tree 1 0] eq "leaf"} {
      lappend tap_parent_nets $output
    }
    set index 0
    foreach child [lrange $tree 1 end] {
      build_branch ${prefix}_$index $child $output [expr {$depth + 1}]
      incr index
    }
    return
  }
  # the leaves: a buffer for each group of free registers and a clone of
  # the clock gate for each group of gated ones
  set by_gate {}
  foreach sink [lindex $tree 1] {
    set gate [lindex $sink 2]
    dict lappend by_gate [expr {$gate eq "" ? "" : [$gate getName]}] $sink
  }
  set leaves {}
  dict for {name sinks} $by_gate {
    foreach group [leaf_groups $sinks $leaf_size $leaf_span] {
      lappend leaves [list $name $group "" {*}[centre $group]]
    }
  }
  # A tap drives at most tap_loads leaves. Where the gated registers are
  # spread over many gates, a tap of release_6 drove up to 34 leaves, one
  # clone for each gate, and its stage and wire took 20 to 40 ps more than
  # a tap of five leaves; those taps set the delay that every other tap was
  # padded to. Such a tap is split by location into parts, each with a
  # buffer of its own at the centre of its leaves, all fed from the branch
  # point.
  set parts [split_leaves $leaves $tap_loads]
  if {[llength $parts] == 1} {
    lappend tap_nets $output
    build_leaves $prefix [lindex $parts 0] $output
    return
  }
  set tap [[$output getFirstOutput] getInst]
  [$tap findITerm Y] disconnect
  odb::dbNet_destroy $output
  set index 0
  foreach part $parts {
    lassign [centre $part] px py
    if {$index == 0} {
      set buffer $tap
      lassign [legal_point $px $py] px py
      $buffer setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
    } else {
      set buffer [place_buffer ${prefix}_part_${index}_buffer $master $px $py]
      [$buffer findITerm A] connect $input
    }
    set net [clock_net ${prefix}_part_$index]
    [$buffer findITerm Y] connect $net
    lappend tap_nets $net
    build_leaves ${prefix}_part_$index $part $net
    incr index
  }
}

# leaves split by location into parts of at most limit
proc split_leaves {leaves limit} {
  if {[llength $leaves] <= $limit} {
    return [list $leaves]
  }
  set parts {}
  foreach half [halve $leaves] {
    lappend parts {*}[split_leaves $half $limit]
  }
  return $parts
}

# a tap net's leaves: a buffer or a gate clone at the centre of each group
proc build_leaves {prefix leaves tap_net} {
  global leaf_master
  set index 0
  foreach leaf $leaves {
    lassign $leaf name group - gx gy
    set leaf_net [clock_net ${prefix}_leaf_$index]
    if {$name eq ""} {
      set cell [place_buffer ${prefix}_leaf_${index}_buffer $leaf_master $gx $gy]
      [$cell findITerm A] connect $tap_net
      [$cell findITerm Y] connect $leaf_net
    } else {
      set cell [gate_clone [lindex $group 0 2]]
      lassign [legal_point $gx $gy] gx gy
      $cell setLocation $gx $gy
      $cell setPlacementStatus PLACED
      [$cell findITerm CLK] connect $tap_net
      [$cell findITerm GCLK] connect $leaf_net
    }
    foreach sink $group {
      [lindex $sink 0] connect $leaf_net
    }
    incr index
  }
}

# Slvt cells throughout, one size for each level of the trunk so that
# every branch of a level has the same delay. The top two levels took
# BUFx24 and BUFx16f before the pin buffers came in; one size smaller each
# gave about 3 ps less insertion in a trial, since their inputs load the
# long wire ahead of them.
set trunk_masters {}
foreach name {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
  lappend trunk_masters [$db findMaster $name]
}
set driver_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set port_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set leaf_size 20
set arm_gain [expr {80 * $dbu}]
set test_arm_distance [expr {150 * $dbu}]
set enable_span [expr {70 * $dbu}]
set cfg_gate_loads 10
set leaf_span [expr {16 * $dbu}]
set tap_loads 16
set gate_copies {}

# the controllers' own registers sit beside the pins, and without a buffer
# there they would hang on the port's net with no tree between
foreach clock {link_clk emu_clk cfg_clk} {
  clock_port_buffer $clock $port_master
}

# h-tree of each fast domain from its controller's output
set trunk_nets {}
set tap_nets {}
set tap_parent_nets {}
set macro_sinks {}
set roots {}
foreach clock {link_clk emu_clk} {
  set multiplexer [clock_multiplexer $clock]
  lassign [[$block findBTerm $clock] getFirstPinLocation] found px py
  lassign [$multiplexer getLocation] mx my
  puts [format "cts: %s reaches %s %.1f um from its pin" $clock [$multiplexer getName] \
    [expr {(abs($mx - $px) + abs($my - $py)) / double($dbu)}]]
  set root [[$multiplexer findITerm Y] getNet]
  $root setSigType CLOCK
  dict set roots $clock $root
  set sinks {}
  set counts {register 0 gated 0 macro 0}
  set gates {}
  foreach sink [clock_sinks $root] {
    lassign $sink iterm kind gate
    $iterm disconnect
    if {$kind eq "macro"} {
      dict incr counts macro
      lappend macro_sinks [list $clock $iterm]
      continue
    }
    if {$gate ne ""} {
      dict incr counts gated
      dict set gates [$gate getName] 1
    } else {
      dict incr counts register
    }
    lappend sinks [list $iterm $kind $gate {*}[sink_point $iterm]]
  }
  puts "cts: $clock from [$multiplexer getName], [dict get $counts register] registers,\
    [dict get $counts gated] behind [dict size $gates] clock gates, [dict get $counts macro] macro clock pins"

  # the multiplexer is too weak for the trunk wire, so a buffer beside it drives the trunk
  set driver [place_buffer ${clock}_trunk_buffer $driver_master $mx $my]
  [$driver findITerm A] connect $root
  set trunk [clock_net ${clock}_trunk]
  [$driver findITerm Y] connect $trunk
  lappend trunk_nets $trunk
  # a tap buffer drives about 20 leaves well, which is some 150 sinks
  set levels [expr {[llength $sinks] > 150 * 64 ? 4 : 3}]
  puts "cts: $clock on [expr {1 << (2 * $levels)}] taps"
  build_branch ${clock}_tree [split_sinks $sinks $levels] $trunk

  # A quadrant whose sinks lie back towards the multiplexer is fed from the
  # trunk's start by an arm buffer of its own. The root stands at the middle
  # of the H, and on release_11 the emu_clk quadrant beside the pin took
  # 111 um out to the root and 189 um back, which put its branch points
  # 35 ps behind the others and set the domain's latest taps.
  lassign [[$driver findITerm Y] getAvgXY] found dx dy
  set root_buffer [[[$block findNet ${clock}_tree] getFirstOutput] getInst]
  lassign [$root_buffer getLocation] rx ry
  foreach index {0 1 2 3} {
    set child [[[$block findNet ${clock}_tree_$index] getFirstOutput] getInst]
    lassign [$child getLocation] cx cy
    set through [expr {abs($rx - $dx) + abs($ry - $dy) + abs($cx - $rx) + abs($cy - $ry)}]
    set direct [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$through - $direct < $arm_gain} {
      continue
    }
    set arm [place_buffer ${clock}_arm_${index}_buffer $driver_master $dx $dy]
    [$arm findITerm A] connect $trunk
    set arm_net [clock_net ${clock}_arm_$index]
    [$arm findITerm Y] connect $arm_net
    [$child findITerm A] disconnect
    [$child findITerm A] connect $arm_net
    lappend trunk_nets $arm_net
    puts [format "cts: %s quadrant %d fed from the trunk's start, %.1f um against %.1f um through the root" \
      $clock $index [expr {$direct / double($dbu)}] [expr {$through / double($dbu)}]]
  }
}
set clones 0
dict for {name count} $gate_copies {
  incr clones $count
}
puts "cts: [dict size $gate_copies] clock gates, $clones clones"

# the loads behind a net through buffers, which are taken out
proc unbuffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[unbuffered_loads $output]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# test_clk: a buffer at its pin drives one beside each multiplexer that it
# reaches, so that the long wires from the south edge don't set the slew
# in the controllers
set test_port [$block findBTerm test_clk]
set test_root [$test_port getNet]
lassign [$test_port getFirstPinLocation] found px py
set driver [place_buffer test_clk_buffer $driver_master $px $py]
set test_trunk [clock_net test_clk_trunk]
# A multiplexer far from the pin gets an arm buffer halfway to it. On
# release_11 the 270 um to the emu_clk controller on one net took test_clk
# there 59 ps after the link_clk controller, which left the emulator inputs
# short of hold in shift mode.
set test_loads [unbuffered_loads $test_root]
set index 0
foreach iterm $test_loads {
  lassign [[$iterm getInst] getLocation] x y
  set buffer [place_buffer test_clk_${index}_buffer [$db findMaster BUFx4_ASAP7_75t_SL] $x $y]
  set net [clock_net test_clk_$index]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  set distance [expr {abs($x - $px) + abs($y - $py)}]
  if {$distance > $test_arm_distance} {
    set arm [place_buffer test_clk_${index}_arm_buffer $driver_master \
      [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]]
    set arm_net [clock_net test_clk_${index}_arm]
    [$arm findITerm A] connect $test_trunk
    [$arm findITerm Y] connect $arm_net
    [$buffer findITerm A] connect $arm_net
  } else {
    [$buffer findITerm A] connect $test_trunk
  }
  puts [format "cts: test_clk to %s/%s, %.1f um from the pin%s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [expr {$distance / double($dbu)}] \
    [expr {$distance > $test_arm_distance ? ", through an arm buffer" : ""}]]
  incr index
}
[$driver findITerm A] connect $test_root
[$driver findITerm Y] connect $test_trunk

# cfg_clk gets a plain tree, balanced below against the link domain. Its
# multiplexer sits at the north pin, far from the register block, so a
# buffer beside it drives the wire there.
set cfg_multiplexer [clock_multiplexer cfg_clk]
set cfg_root [[$cfg_multiplexer findITerm Y] getNet]
$cfg_root setSigType CLOCK
lassign [$cfg_multiplexer getLocation] mx my
set cfg_driver [place_buffer cfg_clk_trunk_buffer $driver_master $mx $my]
set cfg_trunk [clock_net cfg_clk_trunk]
foreach iterm [$cfg_root getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $cfg_trunk
  }
}
[$cfg_driver findITerm A] connect $cfg_root
[$cfg_driver findITerm Y] connect $cfg_trunk
lappend trunk_nets $cfg_trunk

# The tree builder buffers no net behind a clock gate, and the block's own
# gates drive up to 18 registers each; ICGx1 gave them 97 ps of clock slew
# at TT on route_2, so they take the cloned gates' cell.
# A gate of more than cfg_gate_loads registers is split by location into
# copies with the same enables: on release_11 one ICGx4 drove the 16
# registers of u_csr.w_data with 68.5 ps of clock slew at TT. A copy's clock
# net must not take the copy's own name, which the parasitics reader takes
# for a pin of the instance and a Verilog netlist cannot declare twice.
set cfg_gates 0
set cfg_copies 0
foreach iterm [$cfg_trunk getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  $inst swapMaster $gate_master
  incr cfg_gates
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach load [$gated getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads [list $load "" "" {*}[sink_point $load]]
    }
  }
  set groups [leaf_groups $loads $cfg_gate_loads [expr {1000 * $dbu}]]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block $gate_master [$inst getName]_copy_$cfg_copies]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $cfg_trunk
    set net [clock_net [$inst getName]_copy_${cfg_copies}_clock]
    [$copy findITerm GCLK] connect $net
    lassign [legal_point {*}[centre $group]] gx gy
    $copy setLocation $gx $gy
    $copy setPlacementStatus PLACED
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    incr cfg_copies
  }
}
puts "cts: cfg_clk, $cfg_gates clock gates on [$gate_master getName], $cfg_copies copies"
clock_tree_synthesis -clk_nets [$cfg_trunk getName] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 20 -dont_use_dummy_load

# the tree builder moves the root net's driver to the top of its tree, and
# it goes back beside the multiplexer to drive the long wire
lassign [legal_point $mx $my] x y
$cfg_driver setLocation [expr {$x - [$driver_master getWidth] / 2}] [expr {$y - [$driver_master getHeight] / 2}]

# double spacing on the trunk, which is routed on M5 to M7, at the layers'
# own width: M2 to M7 allow rectangles only, and route_1 ended with 39 to 57
# Rect Only markers on M5 and 3 on M6 where the double-width trunk met vias
# and narrow segments, which the detailed router never removed
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Each macro clock pin gets a branch of its own, two buffers deep like the
# registers' tap and leaf: a macro tap fed from the branch point nearest to
# the macro, and a buffer at the macro's edge nearest the pin. The macro tap
# stands halfway between the two, so that the wire out to a macro far from
# its domain's registers is split into two halves, each driven by a strong
# buffer. On
# release_6 the macro buffer hung on the nearest register tap instead, at the
# far end of a 30-load net: 30.6 ps of wire and a slow edge put the
# line-buffer macros 40 ps behind that tap's registers and made them the
# latest sinks of both domains (355.7 ps in capture at SS, against a mean
# of 328.8). The macro taps join the taps, so that the delay buffers ahead
# of the taps balance them like the rest.
set macro_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set macro_tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set macro_taps {}
set index 0
foreach entry $macro_sinks {
  lassign $entry clock iterm
  lassign [sink_point $iterm] px py
  set box [[$iterm getInst] getBBox]
  set step [expr {round(2.0 * $dbu)}]
  set edges [list \
    [list [expr {abs($px - [$box xMin])}] [expr {[$box xMin] - $step}] $py] \
    [list [expr {abs([$box xMax] - $px)}] [expr {[$box xMax] + $step}] $py] \
    [list [expr {abs($py - [$box yMin])}] $px [expr {[$box yMin] - $step}]] \
    [list [expr {abs([$box yMax] - $py)}] $px [expr {[$box yMax] + $step}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
  set nearest ""
  set best 0
  foreach net $tap_parent_nets {
    if {![string match ${clock}_* [$net getName]]} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] tx ty
    set distance [expr {abs($tx - $bx) + abs($ty - $by)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  lassign [[[$nearest getFirstOutput] getInst] getLocation] tx ty
  set tap [place_buffer ${clock}_macro_${index}_tap_buffer $macro_tap_master \
    [expr {($tx + $bx) / 2}] [expr {($ty + $by) / 2}]]
  [$tap findITerm A] connect $nearest
  set tap_net [clock_net ${clock}_macro_${index}_tap]
  [$tap findITerm Y] connect $tap_net
  lappend tap_nets $tap_net
  lappend macro_taps $tap_net
  set buffer [place_buffer ${clock}_macro_${index}_buffer $macro_master $bx $by]
  [$buffer findITerm A] connect $tap_net
  set net [clock_net ${clock}_macro_$index]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "cts: %s/%s on %s, fed from %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}

# a branch point whose taps were split, or which feeds macro taps too,
# drives more than four of them and takes a larger buffer for it
set upsized 0
foreach net $tap_parent_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 6} {
    [[$net getFirstOutput] getInst] swapMaster [$db findMaster \
      [expr {$loads > 10 ? "BUFx24_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]]
    incr upsized
  }
}
puts "cts: [llength $tap_nets] taps, $upsized branch points upsized"

# The copies of a clock gate share its enable net, which then spans the
# gate's registers. On release_11 an AND2x2 drove 16 copies over 66 um:
# 145 ps of slew estimated here and 331.6 ps at SS on the extraction,
# against 320 ps, and the repairs at global route left it. An enable net
# whose copies span more than enable_span gets a buffer tree by location.
set location_buffers 0
set enable_trees 0
dict for {name count} $gate_copies {
  set gate [$block findInst $name]
  set net [[$gate findITerm ENA] getNet]
  set enables {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "ENA" && [string first $name [$inst getName]] == 0} {
      lappend enables [list $iterm "" "" {*}[sink_point $iterm]]
    }
  }
  if {[llength $enables] < 4 || [span $enables] <= $enable_span} {
    continue
  }
  foreach enable $enables {
    [lindex $enable 0] disconnect
  }
  lassign [location_tree ${name}_enable_tree $enables 12 [expr {40 * $dbu}] \
    [$db findMaster BUFx4_ASAP7_75t_R] [$db findMaster BUFx8_ASAP7_75t_R]] top
  $top connect $net
  incr enable_trees
}
puts "cts: $enable_trees clock gate enable nets on trees of $location_buffers buffers"

# clock gate test enables behind a net, through buffers; a buffer left
# driving nothing is removed
proc gate_test_enables {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "SE"} {
      set point [sink_point $iterm]
      $iterm disconnect
      lappend found [list $iterm "" "" {*}$point]
    } elseif {[string match BUF* $name] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend found {*}[gate_test_enables $output]
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        $iterm disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
    }
  }
  return $found
}

# The clones took their gate's test enable net, which left up to 196 gates
# across the die on one buffer of the scan_en repair (793 ps of slew at SS
# on route_2). Repair passes by scan_en, which the constraints hold, so the
# gates get a tree of their own from a buffer at the pin.
set scan_port [$block findBTerm scan_en]
set test_enables [gate_test_enables [$scan_port getNet]]
set location_buffers 0
lassign [location_tree scan_en_gates_tree $test_enables 24 [expr {30 * $dbu}] \
  [$db findMaster BUFx4_ASAP7_75t_R] [$db findMaster BUFx8_ASAP7_75t_R]] top
set buffer [place_buffer scan_en_gates_buffer [$db findMaster BUFx12f_ASAP7_75t_R] \
  {*}[port_point $scan_port]]
set net [odb::dbNet_create $block scan_en_gates]
[$buffer findITerm A] connect [$scan_port getNet]
[$buffer findITerm Y] connect $net
$top connect $net
puts "cts: scan_en to [llength $test_enables] clock gates through [expr {$location_buffers + 1}] buffers"

# A buffer at each input pin that meets logic directly. buffer_ports would
# pass by held inputs and clocks, and insert_buffer stops unless both names
# are given.
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set base [string map {[ _ ] {}} [$bterm getName]]
  lassign [port_point $bterm] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::find_net [$net getName]] \
    -buffer_name ${base}_buffer -net_name ${base}_buffered \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend buffered [$bterm getName]
}
puts "cts: [llength $buffered] input ports buffered: [join $buffered {, }]"

detailed_placement
global_connect
set ::clock_tree_built 1
read_constraints $constraints
estimate_parasitics -placement

# clock pins behind a net, through buffers and clock gates
proc tree_pins {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
      lappend found {*}[tree_pins [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $name]} {
      lappend found {*}[tree_pins [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

# mean late arrival; with both corners loaded the late arrival is the slow one
proc late_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# buffers in series between the cfg_clk multiplexer and its tree
proc add_cfg_delay {count} {
  global cfg_root cfg_delays db
  set master [$db findMaster BUFx2_ASAP7_75t_SL]
  lassign [[[$cfg_root getFirstOutput] getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name cfg_clk_delay_[llength $cfg_delays]
    set buffer [place_buffer ${name}_buffer $master $x $y]
    set net [clock_net $name]
    foreach iterm [$cfg_root getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $cfg_root
    [$buffer findITerm Y] connect $net
    lappend cfg_delays $buffer
  }
  estimate_parasitics -placement
}

# Taps whose registers see the clock early get delay buffers ahead of the
# tap buffer, since the branch points sit at the centres of their sinks
# rather than on a regular H and their wires differ in length.
proc pad_tap {net count} {
  global block db pads live
  set tap [[$net getFirstOutput] getInst]
  set input [[$tap findITerm A] getNet]
  lassign [$tap getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    dict incr pads [$net getName]
    set name [$net getName]_pad_[dict get $pads [$net getName]]
    set buffer [place_buffer ${name}_buffer [$db findMaster BUFx2_ASAP7_75t_SL] $x $y]
    set padded [clock_net $name]
    [$tap findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $padded
    [$tap findITerm A] connect $padded
    set input $padded
    dict incr live [$net getName]
  }
}

# the last delay buffers ahead of a tap taken out again
proc unpad_tap {net count} {
  global live
  set tap [[$net getFirstOutput] getInst]
  for {set index 0} {$index < $count} {incr index} {
    set padded [[$tap findITerm A] getNet]
    set buffer [[$padded getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    [$tap findITerm A] disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $padded
    [$tap findITerm A] connect $input
    dict incr live [$net getName] -1
  }
}

# the slowest taps, mostly those with long wires to their leaves, get the
# largest buffer first, so that the others need less padding
foreach clock {link_clk emu_clk} {
  set means {}
  foreach net $tap_nets {
    if {[string match ${clock}_* [$net getName]]} {
      lappend means [list $net [late_mean [tree_pins $net]]]
    }
  }
  set sorted [lsort -real -index 1 $means]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  set resized 0
  foreach entry $sorted {
    lassign $entry net mean
    if {$mean > $median + 10.0} {
      [[$net getFirstOutput] getInst] swapMaster [$db findMaster BUFx24_ASAP7_75t_SL]
      incr resized
    }
  }
  puts [format "cts: %s tap median %.1f ps, %d taps resized" $clock $median $resized]
}
estimate_parasitics -placement

# A branch point whose latest tap is more than branch_lead behind the latest
# tap of every other branch point is split by location into two buffers
# fed from its parent, each at the centre of its half of the taps, since
# the padding would aim every other tap at it. In a sparse corner a branch
# point's share of the sinks covers a wide area: on the placement of
# cts_tr_17 the south-west branch point of link_clk drove nine taps over
# 66 x 41 um in 35 ps, where its neighbour took 27 ps, and its latest tap
# came out 15.6 ps behind all others.
set branch_lead 5.0
foreach clock {link_clk emu_clk} {
  set latest {}
  foreach net $tap_nets {
    if {![string match ${clock}_* [$net getName]]} {
      continue
    }
    set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    set mean [late_mean [tree_pins $net]]
    if {![dict exists $latest $parent] || $mean > [dict get $latest $parent]} {
      dict set latest $parent $mean
    }
  }
  lassign [lsort -real -decreasing -stride 2 -index 1 $latest] parent first - second
  if {$first - $second <= $branch_lead} {
    continue
  }
  set loads {}
  foreach iterm [$parent getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list $iterm "" "" {*}[sink_point $iterm]]
    }
  }
  set branch [[$parent getFirstOutput] getInst]
  set master [$branch getMaster]
  lassign [halve $loads] kept moved
  lassign [legal_point {*}[centre $kept]] x y
  $branch setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  set half [place_buffer [$parent getName]_half_buffer $master {*}[centre $moved]]
  [$half findITerm A] connect [[$branch findITerm A] getNet]
  set half_net [clock_net [$parent getName]_half]
  [$half findITerm Y] connect $half_net
  foreach load $moved {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $half_net
  }
  assign_ndr -ndr clock_trunk -net [$half_net getName]
  puts [format "cts: %s branch point %s split, latest tap %.1f ps against %.1f ps elsewhere, taps over %.1f um" \
    $clock [$parent getName] $first $second [expr {[span $loads] / double($dbu)}]]
}
estimate_parasitics -placement

# A BUFx2 pad ahead of a tap buffer took 17 to 18 ps on release_11's
# estimate, so each round counts 18 ps a pad and stays under its aim.
set pad_step 18.0
set unpad_over 2.0
set pads {}
set live {}
set aims {}
foreach round {1 2 3} {
  set padded 0
  set removed 0
  foreach clock {link_clk emu_clk} {
    set means {}
    foreach net $tap_nets {
      if {[string match ${clock}_* [$net getName]]} {
        dict set means $net [late_mean [tree_pins $net]]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set order [lsort -real -decreasing -stride 2 -index 1 $means]
    set named {}
    foreach {net mean} [lrange $order 0 11] {
      lappend named [format "%s %.1f" [$net getName] $mean]
    }
    puts "cts: $clock round $round, latest taps: [join $named {, }]"
    set named {}
    foreach net $macro_taps {
      if {[dict exists $means $net]} {
        lappend named [format "%s %.1f" [$net getName] [dict get $means $net]]
      }
    }
    puts "cts: $clock round $round, macro taps: [join $named {, }]"
    # Later rounds pad to the first round's latest tap, not to their own,
    # since the latest tap sets the insertion delay and the skew has room.
    # On release_11 the pads of the first round overshot by up to 7 ps, and
    # the second round followed those taps up and padded every other tap
    # after them. A pad is taken out only where a tap still ends over the
    # aim, because the tap buffer then loads the branch point again and
    # delays its other taps.
    if {$round == 1} {
      dict set aims $clock $latest
    }
    set aim [dict get $aims $clock]
    dict for {net mean} $means {
      set count [expr {int(($aim - $mean) / $pad_step)}]
      if {$count > 0} {
        pad_tap $net $count
        incr padded $count
      } elseif {$mean > $aim + $unpad_over && [dict exists $live [$net getName]]} {
        set count [expr {min([dict get $live [$net getName]], int(ceil(($mean - $aim) / $pad_step)))}]
        unpad_tap $net $count
        incr removed $count
      }
    }
    puts [format "cts: %s round %d, tap means %.1f to %.1f ps, aim %.1f ps" $clock $round \
      [tcl::mathfunc::min {*}[dict values $means]] $latest $aim]
  }
  puts "cts: $padded delay buffers ahead of taps, $removed taken out"
  estimate_parasitics -placement
}

foreach clock {link_clk emu_clk} {
  set means {}
  foreach net $tap_nets {
    if {[string match ${clock}_* [$net getName]]} {
      lappend means [late_mean [tree_pins $net]]
    }
  }
  puts [format "cts: %s balanced, tap means %.1f to %.1f ps" $clock \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# cfg_clk to the mean link_clk arrival: one delay buffer gives the step,
# the rest go in at once
set link_pins [tree_pins [dict get $roots link_clk]]
set cfg_pins [tree_pins $cfg_root]
set link_mean [late_mean $link_pins]
set cfg_mean [late_mean $cfg_pins]
puts [format "cts: late mean arrival link_clk %.1f ps, cfg_clk %.1f ps" $link_mean $cfg_mean]
set cfg_delays {}
if {$link_mean - $cfg_mean > 10.0} {
  add_cfg_delay 1
  set step [expr {[late_mean $cfg_pins] - $cfg_mean}]
  set count [expr {round(($link_mean - $cfg_mean) / $step) - 1}]
  if {$count > 0} {
    add_cfg_delay $count
  }
  set cfg_mean [late_mean $cfg_pins]
}
puts [format "cts: late mean arrival cfg_clk %.1f ps after %d delay buffers" $cfg_mean [llength $cfg_delays]]

# port budgets follow the finished tree
detailed_placement
read_constraints $constraints
estimate_parasitics -placement

# The clones share their gate's enable, whose net now reaches across the
# die. Repair keeps 10% of the slew limit in hand, because the enables of
# route_2 came out about 7% slower than estimated here (up to 338 ps).
repair_design -slew_margin 10
read_constraints $constraints
detailed_placement
estimate_parasitics -placement
puts [format "cts: after the tree and repair_design, setup wns %.1f ps, tns %.0f ps, hold wns %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Setup, then hold at both corners. Critical endpoints of cts_5 lost up to
# 30.8 ps from this estimate to route_2's extraction, so setup aims 30 ps up.
repair_timing -setup -repair_tns 100 -setup_margin 30
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# The tree's buffers are locked where they stand, which the rail via
# clearance may still turn or nudge. Left placed, the pads of release_14's
# latest emu_clk tap were spread 18 um apart by global route's hold repair,
# and its pins came out 28.6 ps later than this estimate.
set fixed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      incr fixed
    }
  }
}
puts "cts: $fixed clock buffers locked in place"

save_stage 5_cts
