source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/rail_vias.tcl
load_stage 5_2_route
set block [ord::get_db_block]

# A net that shares its name with an instance, as the split cfg_clk gates'
# copies and their clock nets did on databases of release_13 and before, is
# taken by the parasitics reader for an instance's pin and by a netlist for
# one object, so such nets are renamed as in the extraction
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_clock
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from their instances"
set ::clock_tree_built 1
set sdc_dir [file dirname $constraints]

# parasitics of the routing (flow/eco_extract.tcl), the same at both corners

# The timer is cleared at each change of mode and its parasitics go with it,
# so the extraction is read again ahead of the constraints, whose port
# budgets take the tree's arrival
proc read_eco_parasitics {} {
  global corners flow_dir
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/5_3_eco_start.spef
  }
}

proc eco_mode {file} {
  read_mode_constraints $file read_eco_parasitics
}

# Every repair here swaps a cell for another threshold voltage of the same
# cell, whose abstract has the same outline, pins and obstructions, so the
# routing stays valid and no net is routed again. On a copy of release_1's
# routed database the detailed router, given only the 381 nets that buffer
# repairs had changed, still went over the whole die and passed 43 GB a
# fifth of the way into its first pass.
set vt_order {R L SL}
proc vt_variant {master step} {
  global vt_order
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  set name $base[lindex $vt_order $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

set swaps {}
proc swap_vt {inst step} {
  set master [get_property $inst ref_name]
  set variant [vt_variant $master $step]
  if {$variant eq ""} {
    return 0
  }
  replace_cell [get_full_name $inst] $variant
  lappend ::swaps [list [get_full_name $inst] $master $variant]
  return 1
}

# slack of the mode through each cell output and register data pin, the
# guard of later swaps made under another mode's constraints
proc pin_slacks {property} {
  set slacks {}
  foreach pin [concat [get_pins -quiet -filter "direction == output" */*] [all_registers -data_pins]] {
    dict set slacks [get_full_name $pin] [get_property $pin $property]
  }
  return $slacks
}

proc spare_in {name guards guard} {
  foreach slacks $guards {
    if {[dict exists $slacks $name] && [dict get $slacks $name] < $guard} {
      return 0
    }
  }
  return 1
}

# Hold at FF: on each endpoint short of the margin, the data-path cell
# nearest the endpoint that has a slower variant and setup slack to spare in
# the functional and capture modes is slowed by one step, and the paths are
# found again after each pass
proc swap_hold {margin guard guards} {
  set count 0
  for {set pass 0} {$pass < 8} {incr pass} {
    # a swap makes the found paths stale, so their cells are listed first
    set candidates {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      set outputs {}
      foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          lappend outputs [get_full_name $pin]
        }
      }
      lappend candidates $outputs
    }
    set done {}
    set moved 0
    foreach outputs $candidates {
      foreach name $outputs {
        set pin [sta::find_pin $name]
        set inst [get_cells -of_objects $pin]
        if {[dict exists $done [get_full_name $inst]] || [get_property $pin slack_max] < $guard} {
          continue
        }
        if {[spare_in $name $guards $guard] && [swap_vt $inst -1]} {
          dict set done [get_full_name $inst] 1
          incr moved
          break
        }
      }
    }
    incr count $moved
    if {$moved == 0} {
      break
    }
  }
  return $count
}

# Setup: the cells of each path short of the margin are made one step
# faster where their outputs keep hold slack to spare in this mode and the
# others judged before, and the paths are found again after each pass. In release_2, repair_timing with VT swaps
# alone crashed in the global router's callback on the swapped cells' nets
# (grt::GlobalRouter::addDirtyNet), while replace_cell did not.
proc swap_setup {margin guard guards} {
  set count 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set outputs {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          dict set outputs [get_full_name $pin] 1
        }
      }
    }
    set done {}
    set moved 0
    foreach name [dict keys $outputs] {
      set pin [sta::find_pin $name]
      set inst [get_cells -of_objects $pin]
      if {[dict exists $done [get_full_name $inst]] || [get_property $pin slack_min] < $guard
          || ![spare_in $name $guards $guard]} {
        continue
      }
      dict set done [get_full_name $inst] 1
      incr moved [swap_vt $inst 1]
    }
    incr count $moved
    if {$moved == 0} {
      break
    }
  }
  return $count
}

# Hold at an endpoint whose data path has no slower cell left: its register
# is tried at the other threshold voltages, since the hold time and the
# clock pin's load differ between them, and a swap is kept only where it
# raises the endpoint's slack and leaves the register's own setup slacks,
# in and out, above the guard, and above the spare in the modes judged
# before
proc register_setup_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects $inst] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc swap_hold_registers {margin guard guards spare} {
  # a swap frees the found paths, so their endpoints are listed first
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port]} {
      lappend endpoints [get_full_name $pin]
    }
  }
  set count 0
  foreach name $endpoints {
    set pin [sta::find_pin $name]
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set best [get_property $pin slack_min]
    set choice $master
    set free 1
    foreach other [get_pins -quiet -of_objects $inst] {
      if {![spare_in [get_full_name $other] $guards $spare]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    foreach step {-1 1} {
      set variant [vt_variant $master $step]
      if {$variant eq ""} {
        continue
      }
      replace_cell [get_full_name $inst] $variant
      set slack [get_property [sta::find_pin $name] slack_min]
      if {$slack > $best + 0.1 && [register_setup_slack $inst] >= $guard} {
        set best $slack
        set choice $variant
      }
      replace_cell [get_full_name $inst] $master
    }
    if {$choice ne $master} {
      replace_cell [get_full_name $inst] $choice
      lappend ::swaps [list [get_full_name $inst] $master $choice]
      incr count
    }
  }
  return $count
}

# Setup misses that no data-path swap mends: the clock buffer that feeds the
# capturing register's clock pin is made one step slower, which delays that
# leaf's registers alone and keeps its routed wires. A step is kept only
# where the endpoint's slack rises, the worst setup slack does not fall, and
# every register on the leaf keeps the guard of hold slack at its inputs and
# the margin of setup slack on the paths that it launches; a leaf that feeds
# anything but register clock pins is left alone
proc leaf_spare {sinks margin guard} {
  foreach sink $sinks {
    foreach pin [get_pins -quiet -of_objects $sink] {
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set value [get_property $pin slack_min]
        set bar $guard
      } elseif {$direction eq "output"} {
        set value [get_property $pin slack_max]
        set bar $margin
      } else {
        continue
      }
      if {[string is double -strict $value] && $value < $bar} {
        return 0
      }
    }
  }
  return 1
}

proc swap_clock_leaves {margin guard} {
  set registers {}
  foreach inst [all_registers] {
    dict set registers [get_full_name $inst] 1
  }
  set count 0
  for {set pass 0} {$pass < 4} {incr pass} {
    # leaf buffer name -> endpoints short of the margin that it clocks
    set leaves {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
        if {![get_property $clock is_clock]} {
          continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == output"] {
          dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
        }
      }
    }
    set moved 0
    dict for {name ends} $leaves {
      set leaf [get_cells $name]
      set master [get_property $leaf ref_name]
      if {![string match BUF* $master]} {
        continue
      }
      set output [get_pins -of_objects $leaf -filter "direction == output"]
      set sinks [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
      set only_registers 1
      foreach sink $sinks {
        if {![dict exists $registers [get_full_name $sink]]} {
          set only_registers 0
        }
      }
      if {!$only_registers} {
        continue
      }
      set worst [worst_slack -max]
      set before {}
      foreach end $ends {
        lappend before [get_property [sta::find_pin $end] slack_max]
      }
      if {![swap_vt $leaf -1]} {
        continue
      }
      set better 1
      foreach end $ends slack $before {
        if {[get_property [sta::find_pin $end] slack_max] <= $slack + 0.1} {
          set better 0
        }
      }
      if {$better && [worst_slack -max] >= $worst - 0.01 && [leaf_spare $sinks $margin $guard]} {
        incr moved
        puts [format "eco: clock leaf %s %s to %s, setup %.1f ps" $name $master [get_property $leaf ref_name] [worst_slack -max]]
      } else {
        replace_cell $name $master
        set ::swaps [lrange $::swaps 0 end-1]
      }
    }
    incr count $moved
    if {$moved == 0} {
      break
    }
  }
  return $count
}

# Slew at SS: the driver of each pin over its limit is made one step faster,
# where it keeps hold slack to spare
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]] && [lindex $line end] eq "(VIOLATED)"} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

proc swap_slew {guard} {
  set count 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set names [slew_pins]
    set violations [sta::max_slew_violation_count]
    puts "eco: [llength $names] pins read from the slew report, $violations counted by the timer"
    if {$violations > 0 && [llength $names] == 0} {
      error "eco: the slew report could not be read"
    }
    set drivers {}
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin in {NULL {}}} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
      }
    }
    set moved 0
    foreach name [dict keys $drivers] {
      set pin [sta::find_pin $name]
      if {[get_property $pin slack_min] > $guard} {
        incr moved [swap_vt [get_cells -of_objects $pin] 1]
      }
    }
    incr count $moved
    if {$moved == 0} {
      break
    }
  }
  return $count
}

# functional mode
read_eco_parasitics
read_constraints $constraints
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set slew_swaps [swap_slew 10]
set func_setup_swaps [swap_setup 3 10 {}]
set clock_leaf_swaps [swap_clock_leaves 3 10]
set func_slacks [pin_slacks slack_max]
set func_hold_swaps [swap_hold 2 30 [list $func_slacks]]
incr func_hold_swaps [swap_hold_registers 2 10 {} 30]
set func_slacks [pin_slacks slack_max]
set func_hold_slacks [pin_slacks slack_min]
set setup_judged [worst_slack -max]
puts [format "eco: func, $slew_swaps slew, $func_setup_swaps setup, $clock_leaf_swaps clock leaf and $func_hold_swaps hold swaps, setup %.1f ps, hold %.1f ps, slew violations %d" $setup_judged [worst_slack -min] [sta::max_slew_violation_count]]
report_step "functional repair"

# capture, then shift, whose scan and tester paths no other mode times
eco_mode $sdc_dir/csa_capture.sdc
set capture_before [worst_slack -min]
set capture_setup_swaps [swap_setup 3 10 [list $func_hold_slacks]]
set capture_slacks [pin_slacks slack_max]
set capture_hold_swaps [swap_hold 2 30 [list $func_slacks $capture_slacks]]
incr capture_hold_swaps [swap_hold_registers 2 10 [list $func_slacks] 30]
set capture_setup [worst_slack -max]
puts [format "eco: capture, $capture_hold_swaps hold swaps, hold %.1f ps, setup %.1f ps" [worst_slack -min] $capture_setup]
set capture_slacks [pin_slacks slack_max]
eco_mode $sdc_dir/csa_shift.sdc
set shift_before [worst_slack -min]
set shift_swaps [swap_hold 2 30 [list $func_slacks $capture_slacks]]
incr shift_swaps [swap_hold_registers 2 10 [list $func_slacks $capture_slacks] 30]
set shift_after [worst_slack -min]
puts [format "eco: shift, $shift_swaps hold swaps, hold %.1f to %.1f ps" $shift_before $shift_after]
report_step "test mode hold repair"

# functional setup and hold once more after the test modes' swaps
eco_mode $constraints
set setup_placed [worst_slack -max]
set hold_placed [worst_slack -min]
report_step "functional check"

puts "eco: [llength $swaps] threshold voltage swaps ($slew_swaps for slew, $func_setup_swaps and $capture_setup_swaps for setup in func and capture, $clock_leaf_swaps of clock leaves for setup in func, $func_hold_swaps, $capture_hold_swaps and $shift_swaps for hold in func, capture and shift), no net routed again"
set stream [open $flow_dir/5_3_eco_swaps.txt w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream

# rail vias beside cells whose new variant has V1 cuts near its edge
clear_rail_vias $flow_dir/cell_v1.txt
check_placement -verbose
global_connect
check_supplies
check_antennas -report_file $flow_dir/5_3_antennas.rpt
save_stage 5_3_eco

# functional figures on a new extraction, with the swapped cells' pins
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
$block destroyParasitics [$block getNets]
proc read_final_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::flow_dir/5_3_eco.spef
  }
}
read_mode_constraints $constraints read_final_parasitics
puts [format "eco: setup wns %.1f to %.1f ps, hold wns %.1f to %.1f ps, slew violations %d to %d" \
  $setup_before [worst_slack -max] $hold_before [worst_slack -min] $slew_before [sta::max_slew_violation_count]]
puts [format "eco: on the start's extraction, setup %.1f ps after the functional swaps, %.1f ps and hold %.1f ps at the end" \
  $setup_judged $setup_placed $hold_placed]
puts [format "eco: on the start's extraction, shift hold %.1f to %.1f ps" $shift_before $shift_after]
puts [format "eco: on the start's extraction, capture hold %.1f ps before its swaps and setup %.1f ps" \
  $capture_before $capture_setup]
