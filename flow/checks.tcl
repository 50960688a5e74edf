# every endpoint constrained, every register clocked, no loop
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup failed"
  }
}

# every supply pin on its net, and each net in one piece from its pins; between
# global and detailed placement the cells' rails miss the grid, so only their
# pins are judged
proc check_supplies {{scope grid}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  if {$scope eq "pins"} {
    return
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# macros placed and fixed, inside the core, apart from each other and from the rows
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro: [$inst getName] is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro: [$inst getName] lies outside the core"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macro: [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        puts "macro: [$inst getName] lies over row [$row getName]"
        incr faults
        break
      }
    }
    lappend macros $inst
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
}
