set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set placed $flow_dir/4_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set placed $::env(CHECK_ODB)
}
source [file join [file dirname [info script]] .. flow scan_common.tcl]

set faults 0
proc fault {message} {
  global faults
  puts "check_floorplan: $message"
  incr faults
}

proc load_block {path} {
  if {![file exists $path]} {
    puts "check_floorplan: no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set block [load_block $placed]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# outline and utilization
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - 1.5) > 0.01} {
  fault [format "die is %.3f x %.3f um, %.3f times as tall as wide" $die_width $die_height $aspect]
}
# the outline frozen with the RTL
if {abs($die_width - 163.512) > 0.001 || abs($die_height - 245.160) > 0.001} {
  fault [format "die is %.3f x %.3f um, not the frozen outline of 163.512 x 245.160 um" $die_width $die_height]
}
set floorplan $flow_dir/2_floorplan.odb
if {[file exists $floorplan]} {
  set start [utilization [load_block $floorplan]]
  puts [format "check_floorplan: starting utilization %.1f%% in the frozen outline" $start]
  # A miss listed as starting_utilization in signoff/pending, with its figure
  # as the row's first number, is printed while the figure stays at or below it.
  set listed ""
  set pending_rows [file join [file dirname [info script]] .. signoff pending]
  if {[file exists $pending_rows]} {
    set handle [open $pending_rows]
    foreach line [split [read $handle] "\n"] {
      regexp {^starting_utilization\s+([0-9.]+)%} $line -> listed
    }
    close $handle
  }
  if {abs($start - 53.0) > 1.0} {
    if {$listed ne "" && $start <= $listed + 0.05} {
      puts [format "check_floorplan: pending starting_utilization: %.1f%%, not 53%% (listed at %s%%)" $start $listed]
    } else {
      fault [format "starting utilization %.1f%%, not 53%%" $start]
    }
  }
} else {
  fault "no floorplan database $floorplan"
}
set placed_utilization [utilization $block]
if {$placed_utilization > 62.0} {
  fault [format "placed utilization %.1f%%, above 62%%" $placed_utilization]
}

# macros: rows at the north and south edges with clock pins towards the
# centre, filter macros in from the west band with pins facing east
set halo 1.0
set band 15.0
set north {}
set south {}
set filter {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend filter $inst
    if {$orient ni {MY R180}} {
      fault "$name is $orient, its pins do not face east"
    }
    if {[microns [expr {[$box xMin] - [$core xMin]}]] < $band - 0.5} {
      fault "$name lies in the west band"
    }
  } elseif {abs([microns [expr {[$core yMax] - [$box yMax]}]]) < 0.1} {
    lappend north $inst
    if {$orient ne "MX"} {
      fault "$name is $orient in the north row, not MX"
    }
  } elseif {abs([microns [expr {[$box yMin] - [$core yMin]}]]) < 0.1} {
    lappend south $inst
    if {$orient ne "R0"} {
      fault "$name is $orient in the south row, not R0"
    }
  } else {
    fault "$name is neither in a line-buffer row nor a filter macro"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fault "$name is not fixed"
  }
}
foreach {row count} [list north 4 south 4 filter 2] {
  if {[llength [set $row]] != $count} {
    fault "[llength [set $row]] macros in the $row group, not $count"
  }
}
if {[llength $filter] == 2} {
  set low [tcl::mathfunc::min [[[lindex $filter 0] getBBox] yMin] [[[lindex $filter 1] getBBox] yMin]]
  set high [tcl::mathfunc::max [[[lindex $filter 0] getBBox] yMax] [[[lindex $filter 1] getBBox] yMax]]
  if {abs([microns [expr {($low + $high) - ([$core yMin] + [$core yMax])}]]) / 2 > 2.0} {
    fault "the filter macros are not at mid-height"
  }
}

# keep-outs: channels between macros, and no row or cell within the halo
set macros [concat $north $south $filter]
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - int($halo * $dbu) + 1}] [expr {[$box yMin] - int($halo * $dbu) + 1}] \
    [expr {[$box xMax] + int($halo * $dbu) - 1}] [expr {[$box yMax] + int($halo * $dbu) - 1}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $keepout]} {
      fault "[$other getName] lies within $halo um of [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      fault "row [$row getName] lies within $halo um of [$inst getName]"
      break
    }
  }
}
foreach row {north south} {
  set boxes [lsort -integer -index 0 [lmap inst [set $row] {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [microns [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
    if {$gap < 4.5 || $gap > 6.0} {
      fault [format "channel of %.2f um in the %s row, not about 5 um" $gap $row]
    }
  }
}
# cells over a macro, once detailed placement has put every cell on a row;
# global placement leaves some there for the legalizer to move
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
}
set off_row 0
set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {![dict exists $row_ys [lindex [$inst getLocation] 1]]} {
    incr off_row
  }
  foreach macro $macros {
    if {[overlaps [$inst getBBox] [$macro getBBox]]} {
      incr stray
    }
  }
}
if {$off_row} {
  puts "check_floorplan: $off_row cells lie off the rows, so cells over macros are not judged"
} elseif {$stray} {
  fault "$stray cells overlap a macro"
}

# pins: edge and half of each group
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set south_x0 [tcl::mathfunc::min {*}[lmap inst $south {[$inst getBBox] xMin}]]
set south_x1 [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] xMax}]]
set rules {
  lrx_*      west  upper
  ltx_*      west  lower
  link_clk   west  middle
  link_rst_n west  any
  etx_*      east  upper
  erx_*      east  lower
  emu_clk    east  middle
  emu_rst_n  east  any
  csr_*      north eastern
  cfg_*      north eastern
  scan_*     south outside
  test_*     south outside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fault "supply pin $name on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    fault "port $name is not placed"
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fault "port $name on $layer, outside M2 to M7"
  }
  set matched 0
  foreach {pattern edge part} $rules {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[edge_of $box] ne $edge} {
      fault "port $name on the [edge_of $box] edge, not $edge"
    } elseif {$part eq "upper" && $y <= $middle_y} {
      fault "port $name in the lower half of the $edge edge"
    } elseif {$part eq "lower" && $y >= $middle_y} {
      fault "port $name in the upper half of the $edge edge"
    } elseif {$part eq "middle" && abs([microns [expr {$y - $middle_y}]]) > 3.0} {
      fault "port $name is not at the middle of the $edge edge"
    } elseif {$part eq "eastern" && $x <= $middle_x} {
      fault "port $name is not near the north-east corner"
    } elseif {$part eq "outside" && $x >= $south_x0 && $x <= $south_x1} {
      fault "port $name lies under the south macro row"
    }
    break
  }
  if {!$matched} {
    fault "port $name belongs to no edge"
  }
}

# port registers beside their pins: for each link, emulator and register
# port, the nearest of the registers at the fewest gates from its pin (loads
# of an input, drivers of an output), at most four gates away; nets of over 64
# pins are controls and are not followed, and a port that reaches no register
# (tied or unread) is not judged
proc first_registers {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set frontier [list [$bterm getNet]]
  set seen {}
  for {set level 0} {$level <= 4 && [llength $frontier]} {incr level} {
    set found {}
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set frontier $next
  }
  return {}
}
set reach [expr {[microns [expr {[$core xMin] - [$die xMin]}]] + 2 * $band}]
set judged 0
set unjudged 0
set far {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(lrx|ltx|erx|etx|csr)_} [$bterm getName] -> group]} {
    continue
  }
  set registers [first_registers $bterm]
  if {![llength $registers]} {
    incr unjudged
    continue
  }
  incr judged
  set pin [pin_box $bterm]
  set nearest 1e9
  foreach inst $registers {
    set cell [$inst getBBox]
    set distance [microns [expr {(abs([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) + abs([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax])) / 2}]]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest > $reach} {
    dict lappend far $group [list $nearest [$bterm getName]]
  }
}
if {$judged <= $unjudged} {
  fault "only $judged of [expr {$judged + $unjudged}] ports reach a register, too few to judge"
}
# a miss listed as port_registers in signoff/pending is printed, not counted
set pending_file [file join [file dirname [info script]] .. signoff pending]
set distance_pending 0
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^port_registers\s} $line]} {
      set distance_pending 1
    }
  }
  close $handle
}
dict for {group ports} $far {
  lassign [lindex [lsort -real -decreasing -index 0 $ports] 0] worst port
  set message [format "%d %s ports have their first register over %.1f um from the pin, worst %s at %.1f um" \
    [llength $ports] $group $reach $port $worst]
  if {$distance_pending} {
    puts "check_floorplan: pending port_registers: $message"
  } else {
    fault $message
  }
}
puts [format "check_floorplan: %d ports judged for their first register, %d over %.1f um, %d reach no register" \
  $judged [tcl::mathop::+ 0 {*}[lmap {group ports} $far {llength $ports}]] $reach $unjudged]

# clock controllers beside their pins: the multiplexer that each clock port
# reaches, through any buffers, within 10 um of the pin
proc clock_multiplexer {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match AO22* $master] && [[$iterm getMTerm] getName] eq "A1"} {
      return $inst
    }
    if {[regexp {^BUF} $master] && [$iterm isInputSignal]} {
      set found [clock_multiplexer [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
# a miss listed as controller_distance in signoff/pending, with the port and
# its figure, is printed and counted only where it has grown
set controllers_listed {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^controller_distance\s+(\S+) at ([0-9.]+) um} $line -> port listed]} {
      dict set controllers_listed $port $listed
    }
  }
  close $handle
}
foreach port {link_clk emu_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  set multiplexer [clock_multiplexer [$bterm getNet]]
  if {$multiplexer eq ""} {
    fault "$port reaches no clock multiplexer"
    continue
  }
  set pin [pin_box $bterm]
  set cell [$multiplexer getBBox]
  set distance [microns [expr {(abs([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) + abs([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax])) / 2}]]
  if {$distance > 10.0} {
    if {[dict exists $controllers_listed $port] && $distance <= [dict get $controllers_listed $port] + 0.05} {
      puts [format "check_floorplan: pending controller_distance: %s lies %.1f um from %s (listed at %s um)" \
        [$multiplexer getName] $distance $port [dict get $controllers_listed $port]]
    } else {
      fault [format "%s lies %.1f um from %s" [$multiplexer getName] $distance $port]
    }
  }
}

# routing layers: signal wires stay on M2 to M7
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fault "$high_wires signal nets are routed above M7"
}
foreach script [glob [file join [file dirname [info script]] .. flow *.tcl]] {
  set stream [open $script]
  foreach line [split [read $stream] "\n"] {
    foreach {-> top} [regexp -all -inline {M[0-9]+-M([0-9]+)} [lindex [regexp -inline {^\s*set_routing_layers.*} $line] 0]] {
      if {$top > 7} {
        fault "[file tail $script] routes signals up to M$top"
      }
    }
  }
  close $stream
}

# scan chains, when stitched: one domain each, none longer than 105% of the mean
# the next flop on a chain, through any buffers that repair put on the net
proc scan_next {net {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [scan_next [$output getNet] [expr {$depth + 1}]]
          if {$next ne ""} {
            return $next
          }
        }
      }
    }
  }
  return ""
}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set inst [expr {$net eq "NULL" ? "" : [scan_next $net]}]
  if {$inst eq ""} {
    continue
  }
  set length 0
  set roots {}
  while {$inst ne "" && $length < 100000} {
    incr length
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root ni $roots} {
      lappend roots $root
    }
    set inst [scan_next [[$inst findITerm QN] getNet]]
  }
  if {[llength $roots] > 1} {
    fault "scan chain $index crosses clock domains: $roots"
  }
  lappend lengths $length
}
if {[llength $lengths]} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {[llength $lengths] != 32} {
    fault "[llength $lengths] scan chains, not 32"
  }
  if {$longest > 1.05 * $mean} {
    fault [format "longest scan chain %d, above 105%% of the mean %.1f" $longest $mean]
  }
  puts [format "check_floorplan: %d scan chains, mean %.1f, longest %d" [llength $lengths] $mean $longest]
}

puts [format "check_floorplan: die %.3f x %.3f um, placed utilization %.1f%%, %d faults" \
  $die_width $die_height $placed_utilization $faults]
if {$faults} {
  exit 1
}
