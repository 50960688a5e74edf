# Cells beside the power grid's rail vias
#
# The grid's via stacks put V1 cuts on the M1 rails under each M5 strap. Some
# kit cells hold V1 cuts near their top or bottom edge that their LEF leaves
# out (flow/cell_v1.py lists them from the kit's layouts), so the placer and
# the router cannot see them, and the DRC deck's V1 spacing rules fail where
# such a cut stands too near a rail via's corner. clear_rail_vias turns
# each such cell about its vertical axis (R0 and MY, MX and R180 are both
# legal in its row), which moves its cuts to other places along the rail, and
# keeps the turn only where that clears every cut.

# V1 spacing as the deck states it, in nm: corner to corner 30, and 27 where
# the cuts overlap in one direction (the larger of the deck's values)
proc rail_v1_clash {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  if {$dx > 0 && $dy > 0} {
    return [expr {$dx * $dx + $dy * $dy < 900}]
  }
  if {$dx <= 0 && $dy <= 0} {
    return 1
  }
  return [expr {max($dx, $dy) < 27}]
}

proc clear_rail_vias {table} {
  set block [ord::get_db_block]
  set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]

  # near-edge cuts of each master, in nm from the cell's lower left corner
  set cuts {}
  set handle [open $table]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 5} {
      dict lappend cuts [lindex $line 0] [lrange $line 1 4]
    }
  }
  close $handle
  if {[dict size $cuts] == 0} {
    error "clear_rail_vias: $table lists no cut"
  }

  # the grid's V1 cuts, in nm, by the rail (their centre line) and by micron
  set rail {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            continue
          }
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] ne "V1"} {
            continue
          }
          set x0 [expr {round(($vx + [$box xMin]) / $nm)}]
          set y0 [expr {round(($vy + [$box yMin]) / $nm)}]
          set x1 [expr {round(($vx + [$box xMax]) / $nm)}]
          set y1 [expr {round(($vy + [$box yMax]) / $nm)}]
          set key [expr {($y0 + $y1) / 2}],[expr {$x0 / 1000}]
          dict lappend rail $key [list $x0 $y0 $x1 $y1]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "clear_rail_vias: the grid has no V1 cut"
  }

  set turned 0
  set moved 0
  set left 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $cuts $master] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    incr checked
    set orient [$inst getOrient]
    set clash [rail_v1_cell_clash $inst [dict get $cuts $master] $orient $rail $nm]
    if {!$clash} {
      continue
    }
    set other [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    if {[rail_v1_cell_clash $inst [dict get $cuts $master] $other $rail $nm]} {
      # turned or not, the cell has a cut beside the grid's: move it along
      # its row by up to three sites, into free space only
      if {[rail_v1_shift $inst [dict get $cuts $master] $rail $nm]} {
        incr moved
      } else {
        incr left
      }
      continue
    }
    # setOrient turns the cell about its origin: put its box back in place
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient $other
    set box [$inst getBBox]
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $x - [$box xMin]}] [expr {$ly + $y - [$box yMin]}]
    incr turned
  }
  puts "clear_rail_vias: $count grid V1 cuts, $checked cells with cuts near their edges, $turned turned, $moved moved, $left still beside a grid cut"
  return $left
}

# whether a cell in the given orientation has a cut too near a grid cut
proc rail_v1_cell_clash {inst boxes orient rail nm} {
  set bbox [$inst getBBox]
  set xl [expr {round([$bbox xMin] / $nm)}]
  set yl [expr {round([$bbox yMin] / $nm)}]
  set w [expr {round([$bbox getDX] / $nm)}]
  set h [expr {round([$bbox getDY] / $nm)}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1
    }
    set cut [list [expr {$xl + $x0}] [expr {$yl + $y0}] [expr {$xl + $x1}] [expr {$yl + $y1}]]
    # the rail nearer to the cut
    set y [expr {($y0 + $y1) / 2 < $h / 2 ? $yl : $yl + $h}]
    set column [expr {[lindex $cut 0] / 1000}]
    foreach c [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      if {![dict exists $rail $y,$c]} {
        continue
      }
      foreach grid [dict get $rail $y,$c] {
        if {[rail_v1_clash $cut $grid]} {
          return 1
        }
      }
    }
  }
  return 0
}

# moves a cell by one to three sites along its row, in either orientation,
# to a place that is free and clear of the grid's cuts; 1 if it moved
proc rail_v1_shift {inst boxes rail nm} {
  set block [ord::get_db_block]
  set site [[[$inst getMaster] getSite] getWidth]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  # the row that holds the cell bounds the move
  set row_box ""
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb yMin] == $y0 && [$rb xMin] <= $x0 && [$rb xMax] >= $x1} {
      set row_box $rb
      break
    }
  }
  if {$row_box eq ""} {
    return 0
  }
  # neighbours on the same row within three sites
  set reach [expr {3 * $site}]
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set ob [$other getBBox]
    if {[$ob yMax] <= $y0 || [$ob yMin] >= $y1} {
      continue
    }
    if {[$ob xMax] <= $x0 - $reach || [$ob xMin] >= $x1 + $reach} {
      continue
    }
    lappend near [list [$ob xMin] [$ob xMax]]
  }
  set orient [$inst getOrient]
  set other_orient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
  lassign [$inst getLocation] lx ly
  foreach step {1 -1 2 -2 3 -3} {
    set dx [expr {$step * $site}]
    set nx0 [expr {$x0 + $dx}]
    set nx1 [expr {$x1 + $dx}]
    if {$nx0 < [$row_box xMin] || $nx1 > [$row_box xMax]} {
      continue
    }
    set free 1
    foreach span $near {
      lassign $span ax0 ax1
      if {$ax1 > $nx0 && $ax0 < $nx1} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    foreach o [list $orient $other_orient] {
      $inst setLocation [expr {$lx + $dx}] $ly
      if {$o ne $orient} {
        set b [$inst getBBox]
        set bx [$b xMin]
        set by [$b yMin]
        $inst setOrient $o
        set b [$inst getBBox]
        lassign [$inst getLocation] mx my
        $inst setLocation [expr {$mx + $bx - [$b xMin]}] [expr {$my + $by - [$b yMin]}]
      }
      if {![rail_v1_cell_clash $inst $boxes $o $rail $nm]} {
        return 1
      }
      # back to the start
      if {$o ne $orient} {
        set b [$inst getBBox]
        set bx [$b xMin]
        set by [$b yMin]
        $inst setOrient $orient
        set b [$inst getBBox]
        lassign [$inst getLocation] mx my
        $inst setLocation [expr {$mx + $bx - [$b xMin]}] [expr {$my + $by - [$b yMin]}]
      }
      $inst setLocation $lx $ly
    }
  }
  return 0
}
