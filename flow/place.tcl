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

# Each group's port registers are kept in a strip along the span of its pins,
# cut into pieces of at most the band's depth (15 um) so that a register stays
# beside its own pin. The placer keeps every other cell out of a region, so the
# strip is only as deep as a quarter of the placement density needs; at half
# the density global placement diverged. A strip ends 1 um short of a clock
# controller's region, because with the two abutting the piece beside the
# link_clk controller never spread and the placer stopped (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_fill [expr {$place_density / 4}]
set piece [expr {15.0 * $dbu}]
set channel [expr {round(1.0 * $dbu)}]
foreach {name pattern edge} {
  lrx_ports lrx_* west
  ltx_ports ltx_* west
  etx_ports etx_* east
  erx_ports erx_* east
  csr_ports csr_* north
} {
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

  # one region per piece, holding the registers of the pins along it
  set count [expr {int(ceil(($high - $low) / $piece))}]
  set length [expr {($high - $low) / double($count)}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {round($low + $index * $length)}]
    set to [expr {round($low + ($index + 1) * $length)}]
    switch $edge {
      west {set box [list [$core xMin] $from [expr {[$core xMin] + $depth}] $to]}
      east {set box [list [expr {[$core xMax] - $depth}] $from [$core xMax] $to]}
      north {set box [list $from [expr {[$core yMax] - $depth}] $to [$core yMax]]}
    }
    set region [odb::dbRegion_create $block ${name}_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    lappend groups [odb::dbGroup_create $region ${name}_$index]
  }
  foreach port $ports {
    lassign $port along registers
    set index [expr {max(0, min($count - 1, int(($along - $low) / $length)))}]
    foreach inst $registers {
      [lindex $groups $index] addInst $inst
    }
  }
  puts [format "place: %d registers of %s in %d pieces %.1f um deep from %.1f to %.1f um" [dict size $taken] $pattern \
    $count [expr {$depth / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# global placement
global_placement -density $place_density -skip_io
report_step "global placement"

# The strips are freed once the registers lie beside their pins. Legalization
# keeps every other cell out of a region too, so kept strips held only taps
# after placement, and the hold buffers of the input registers queued along
# their inner edge.
foreach group [$block getGroups] {
  if {[string match *_ports_* [$group getName]]} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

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
