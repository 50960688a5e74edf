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

# register, clock gate and macro clock pins behind a net, through buffers,
# which are taken out so that the tree starts from the bare net
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend sinks [list $iterm macro]
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      lappend sinks [list $iterm gate]
    } elseif {$pin eq "CLK"} {
      lappend sinks [list $iterm register]
    } elseif {[string match BUF* [$master getName]] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[clock_sinks $output]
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

# equal halves along the longer side of the sinks' box
proc halve {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 2]
    lappend ys [lindex $sink 3]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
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
      set x [expr {$x + [lindex $sink 2]}]
      set y [expr {$y + [lindex $sink 3]}]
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

proc midpoint {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# a point moved off any macro and its halo, to the nearer side inside the core
proc legal_point {x y} {
  global block dbu macro_boxes
  set halo [expr {round(1.5 * $dbu)}]
  set core [$block getCoreArea]
  foreach box $macro_boxes {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set inside {}
    foreach move [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]] {
      lassign $move distance mx my
      if {$mx > [$core xMin] && $mx < [$core xMax] && $my > [$core yMin] && $my < [$core yMax]} {
        lappend inside $move
      }
    }
    lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
  }
  return [list $x $y]
}

proc place_clock_buffer {name master x y} {
  global block
  lassign [legal_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# one buffer at each branch point and tap; a tap drives its registers, and
# a second buffer beside it drives the tap's clock gates, so that the gated
# branches start one tree level earlier than the registers
proc build_branch {prefix tree input {depth 0}} {
  global trunk_masters trunk_nets tap_nets gate_nets
  lassign [tree_point $tree] x y
  set master [lindex $trunk_masters [expr {min($depth, [llength $trunk_masters] - 1)}]]
  set buffer [place_clock_buffer ${prefix}_buffer $master $x $y]
  [$buffer findITerm A] connect $input
  set output [clock_net $prefix]
  [$buffer findITerm Y] connect $output
  lappend trunk_nets $output
  if {[lindex $tree 0] eq "node"} {
    set index 0
    foreach child [lrange $tree 1 end] {
      build_branch ${prefix}_$index $child $output [expr {$depth + 1}]
      incr index
    }
    return
  }
  lappend tap_nets $output
  set gate_net ""
  foreach sink [lindex $tree 1] {
    lassign $sink iterm kind
    if {$kind eq "gate"} {
      if {$gate_net eq ""} {
        set gate_buffer [place_clock_buffer ${prefix}_gate_buffer $master $x $y]
        [$gate_buffer findITerm A] connect $input
        set gate_net [clock_net ${prefix}_gate]
        [$gate_buffer findITerm Y] connect $gate_net
      }
      $iterm connect $gate_net
      lappend gate_nets [[[$iterm getInst] findITerm GCLK] getNet]
    } else {
      $iterm connect $output
    }
  }
}

# slvt buffers throughout, one size for each level of the trunk so that
# every branch of a level has the same delay; the upper levels drive the
# long wires across the die
set trunk_masters {}
foreach name {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
  lappend trunk_masters [$db findMaster $name]
}
set driver_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_masters {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# h-tree of each fast domain from its controller's output
set trunk_nets {}
set tap_nets {}
set gate_nets {}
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
  set counts {register 0 gate 0 macro 0}
  foreach sink [clock_sinks $root] {
    lassign $sink iterm kind
    dict incr counts $kind
    $iterm disconnect
    if {$kind eq "macro"} {
      lappend macro_sinks [list $clock $iterm]
    } else {
      lappend sinks [list $iterm $kind {*}[sink_point $iterm]]
    }
  }
  puts "cts: $clock from [$multiplexer getName], [dict get $counts register] registers,\
    [dict get $counts gate] clock gates, [dict get $counts macro] macro clock pins"

  # the multiplexer is too weak for the trunk wire, so a buffer beside it drives the trunk
  set driver [place_clock_buffer ${clock}_trunk_buffer $driver_master $mx $my]
  [$driver findITerm A] connect $root
  set trunk [clock_net ${clock}_trunk]
  [$driver findITerm Y] connect $trunk
  lappend trunk_nets $trunk

  # sixteen taps, or sixty-four where sixteen would hold fewer than 600
  # sinks each, since such a domain is spread thinly and its taps would
  # cover too much of the die
  set tap_levels [expr {[llength $sinks] / 16 < 600 ? 3 : 2}]
  puts "cts: $clock on [expr {1 << (2 * $tap_levels)}] taps"
  build_branch ${clock}_tree [split_sinks $sinks $tap_levels] $trunk
}

# test_clk: a buffer at its pin drives one beside each multiplexer that it
# reaches, so that the long wires from the south edge don't set the slew
# in the controllers
set test_port [$block findBTerm test_clk]
set test_root [$test_port getNet]
lassign [$test_port getFirstPinLocation] found px py
set driver [place_clock_buffer test_clk_buffer $driver_master $px $py]
set test_trunk [clock_net test_clk_trunk]
set index 0
foreach iterm [$test_root getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set buffer [place_clock_buffer test_clk_${index}_buffer [$db findMaster BUFx4_ASAP7_75t_SL] $x $y]
  set net [clock_net test_clk_$index]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $test_trunk
  [$buffer findITerm Y] connect $net
  incr index
}
[$driver findITerm A] connect $test_root
[$driver findITerm Y] connect $test_trunk

# cfg_clk gets a plain tree, balanced below against the link domain
set cfg_root [[[clock_multiplexer cfg_clk] findITerm Y] getNet]
$cfg_root setSigType CLOCK

# leaf trees below the taps and gates; macro clock pins are left off, since
# the tree builder would put them on a tree of their own
set tree_nets {}
foreach net [concat $tap_nets $gate_nets [list $cfg_root]] {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets [lsort -unique $tree_nets] \
  -buf_list $leaf_masters -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable \
  -sink_clustering_size 24 -dont_use_dummy_load

# the tree builder puts a root buffer right beside each tap buffer, which
# only adds a stage: its loads go back to the tap net
foreach net $tap_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root_buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root_buffer getMaster] getName]]} {
    continue
  }
  set output [[$root_buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $root_buffer
  odb::dbNet_destroy $output
}

# double width and spacing on the trunk, which is routed on M5 to M7
create_ndr -name clock_trunk -width {M5 0.048 M6 0.064 M7 0.064} -spacing {M5 0.048 M6 0.064 M7 0.064}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# last-level buffer of each domain's tree: drives registers and no buffer
proc leaf_buffers {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match ICG* $name]} {
      lappend found {*}[leaf_buffers [[$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]] getNet]]
    } else {
      set drives_register 1
    }
  }
  if {$drives_register} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [$driver getInst]
    }
  }
  return $found
}

# each macro clock pin gets a buffer of its own beside it, fed from the net
# that feeds the nearest last-level buffer, so that it is clocked at the
# same depth as the registers around it
set macro_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set leaves {}
foreach clock {link_clk emu_clk} {
  dict set leaves $clock [leaf_buffers [dict get $roots $clock]]
}
set index 0
foreach entry $macro_sinks {
  lassign $entry clock iterm
  lassign [sink_point $iterm] px py
  set nearest ""
  set best 0
  foreach leaf [dict get $leaves $clock] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set box [[$iterm getInst] getBBox]
  set step [expr {round(2.0 * $dbu)}]
  set edges [list \
    [list [expr {abs($px - [$box xMin])}] [expr {[$box xMin] - $step}] $py] \
    [list [expr {abs([$box xMax] - $px)}] [expr {[$box xMax] + $step}] $py] \
    [list [expr {abs($py - [$box yMin])}] $px [expr {[$box yMin] - $step}]] \
    [list [expr {abs([$box yMax] - $py)}] $px [expr {[$box yMax] + $step}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
  set buffer [place_clock_buffer ${clock}_macro_${index}_buffer $macro_master $bx $by]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [clock_net ${clock}_macro_$index]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName], fed beside [$nearest getName]"
  incr index
}

detailed_placement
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
    set buffer [place_clock_buffer ${name}_buffer $master $x $y]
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

# setup, then hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_cts
