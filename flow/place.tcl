source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
load_stage 3_pdn
read_constraints $constraints
set_routing_layers -signal M2-M7 -clock M2-M7

check_constraints
check_supplies
check_macros

# Port registers: for each port, the registers at the fewest gates from its
# pin (loads of an input, drivers of an output), at most four gates away. Nets
# of over 64 pins are controls and are not followed.
proc port_registers {bterm} {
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

# Each group's port registers are held in a strip along the span of its pins
# during global placement, cut into pieces of at most the band's depth (15 um)
# so that a register stays beside its own pin. The strip is as deep as a
# quarter of the placement density needs, and ends 1 um short of a clock
# controller's region, where the placer stopped (GPL-0305) with the two
# abutting.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_fill [expr {$place_density / 4}]
set piece [expr {15.0 * $dbu}]
set channel [expr {round(1.0 * $dbu)}]
set held {}
set port_guide [expr {[info exists ::env(FLOW_PORT_GUIDE)] ? $::env(FLOW_PORT_GUIDE) : 1}]
foreach {name pattern edge} [expr {$port_guide ? {
  lrx_ports lrx_* west
  ltx_ports ltx_* west
  etx_ports etx_* east
  erx_ports erx_* east
  csr_ports csr_* north
} : {}}] {
  set ports {}
  set low 1e12
  set high -1e12
  set area 0.0
  set taken {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {$edge eq "north" ? [$pin_box xCenter] : [$pin_box yCenter]}]
    set low [expr {min($low, $along)}]
    set high [expr {max($high, $along)}]
    set registers {}
    foreach inst [port_registers $bterm] {
      if {[$inst getGroup] eq "NULL" && ![dict exists $taken $inst]} {
        dict set taken $inst 1
        lappend registers $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
      }
    }
    lappend ports [list $along $registers]
  }

  # the strip ends where an earlier region along the same edge begins
  set depth [expr {round($area / (($high - $low) * $strip_fill))}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      switch $edge {
        west {set touches [expr {[$box xMin] < [$core xMin] + $depth}]}
        east {set touches [expr {[$box xMax] > [$core xMax] - $depth}]}
        north {set touches [expr {[$box yMax] > [$core yMax] - $depth}]}
      }
      set from [expr {$edge eq "north" ? [$box xMin] : [$box yMin]}]
      set to [expr {$edge eq "north" ? [$box xMax] : [$box yMax]}]
      if {!$touches || $to <= $low || $from >= $high} {
        continue
      }
      if {$from + $to < $low + $high} {
        set low [expr {$to + $channel}]
      } else {
        set high [expr {$from - $channel}]
      }
    }
  }

  # The registers of each piece are spread over it and held while the rest is
  # placed. Held cells count as blockage only where they stand, where regions
  # kept all other cells out of the strip, and with the netlist of db3d19c
  # the placer no longer converged around 39 such regions (overflow 0.87).
  set count [expr {int(ceil(($high - $low) / $piece))}]
  set length [expr {($high - $low) / double($count)}]
  set pieces [lrepeat $count {}]
  foreach port [lsort -real -index 0 $ports] {
    lassign $port along registers
    set index [expr {max(0, min($count - 1, int(($along - $low) / $length)))}]
    lset pieces $index [concat [lindex $pieces $index] $registers]
  }
  for {set index 0} {$index < $count} {incr index} {
    set registers [lindex $pieces $index]
    set total [llength $registers]
    if {$total == 0} {
      continue
    }
    set columns [expr {max(1, int($depth / (1.5 * $dbu)))}]
    set places [expr {int(ceil($total / double($columns)))}]
    set from [expr {$low + $index * $length}]
    set step [expr {$length / $places}]
    set number 0
    foreach inst $registers {
      set at [expr {round($from + ($number / $columns + 0.5) * $step)}]
      set inward [expr {round(($number % $columns + 0.5) * $depth / $columns)}]
      switch $edge {
        west {set x [expr {[$core xMin] + $inward}]; set y $at}
        east {set x [expr {[$core xMax] - $inward - [[$inst getMaster] getWidth]}]; set y $at}
        north {set x $at; set y [expr {[$core yMax] - $inward - [[$inst getMaster] getHeight]}]}
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr number
    }
  }
  puts [format "place: %d registers of %s in %d pieces %.1f um deep from %.1f to %.1f um" [dict size $taken] $pattern \
    $count [expr {$depth / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# global placement, with the port registers held until the cells have spread
# and free afterwards, so that they settle against their own logic
if {$held ne ""} {
  global_placement -density $place_density -skip_io -overflow 0.3
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_placement -density $place_density -skip_io -skip_initial_place
} else {
  global_placement -density $place_density -skip_io
}
report_step "global placement"

# scan chains by location
set ::env(SCAN_CHAIN_FILE) $flow_dir/scan_chains.txt
source [file join [file dirname [info script]] scan_stitch.tcl]

# a tie cell beside each constant input, in place of the single tie of each
# value that synthesis left
foreach {cell pin} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$pin
}
global_connect

# the stitched netlist checked again
check_constraints
check_supplies pins
check_macros
report_step "checks"

save_stage 4_1_global
