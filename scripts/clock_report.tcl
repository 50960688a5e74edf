# openroad passes no arguments to a script, so settings come from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root_dir [file normalize [file join [file dirname [info script]] ..]]
set database [file normalize [setting CLOCK_DB $root_dir/build/flow/5_cts.odb]]
set spef [setting CLOCK_SPEF ""]
set insertion_limit [setting CLOCK_INSERTION_PS 350]
set skew_limit [setting CLOCK_SKEW_PS 80]
set cfg_limit [setting CLOCK_CFG_PS 50]
set slew_limit [setting CLOCK_SLEW_PS 60]
set threads [setting CLOCK_THREADS 8]
set mode [setting CLOCK_MODE ""]
set corner [setting CLOCK_CORNER SS]

# one session for each mode and corner, because the constraints of a mode
# can't be taken out of a session again; insertion at SS, clock pin slew at TT
if {$mode eq ""} {
  set figures {}
  foreach {mode corner} {func SS capture SS func TT} {
    set failed [catch {exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_DB=$database \
      openroad -no_init -exit [info script] 2>@1} log]
    foreach line [split $log "\n"] {
      if {[string match "clock_report:*" $line]} {
        puts $line
      }
      if {[string match "figure *" $line]} {
        lappend figures [lrange $line 1 end]
      }
    }
    if {$failed} {
      puts $log
      puts "FAIL clock_report: the $mode session stopped"
      exit 2
    }
  }

  set misses 0
  proc judge {name value limit} {
    upvar misses misses
    if {$value <= $limit} {
      puts [format "PASS %s %.1f ps (limit %s ps)" $name $value $limit]
    } else {
      puts [format "FAIL %s %.1f ps (limit %s ps)" $name $value $limit]
      incr misses
    }
  }
  set means {}
  foreach figure $figures {
    lassign $figure mode clock kind count low mean high
    if {$kind eq "slew"} {
      judge "$mode clock pin slew at TT, $count pins over," $low $slew_limit
      continue
    }
    if {$kind eq "bare"} {
      if {$count} {
        puts "FAIL $mode: $count register clock pins on a port's net"
        incr misses
      } else {
        puts "PASS $mode: no register clock pin on a port's net"
      }
      continue
    }
    if {$kind eq "tree"} {
      dict set means $mode $clock $mean
    }
    if {$clock eq "cfg_clk"} {
      continue
    }
    if {$kind eq "tree"} {
      judge "$mode $clock insertion" $high $insertion_limit
      judge "$mode $clock skew" [expr {$high - $low}] $skew_limit
    } elseif {$kind eq "controller"} {
      judge "$mode $clock controller registers insertion" $high $insertion_limit
    }
  }
  foreach clock {link_clk emu_clk} {
    foreach mode {func capture} {
      if {![dict exists $means $mode $clock]} {
        puts "FAIL $mode $clock: no sink reached"
        incr misses
      }
    }
  }
  if {[dict exists $means func cfg_clk] && [dict exists $means func link_clk]} {
    judge "func cfg_clk mean against link_clk mean" \
      [expr {abs([dict get $means func cfg_clk] - [dict get $means func link_clk])}] $cfg_limit
  } else {
    puts "FAIL func cfg_clk against link_clk: a mean is missing"
    incr misses
  }
  if {$misses} {
    puts "FAIL clock_report: $misses misses"
    exit 1
  }
  puts "PASS clock_report"
  exit 0
}

# one corner
source $root_dir/flow/libs.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $root_dir/constraints/csa_$mode.sdc

# parasitics: extracted if given or routed, else the flow's estimate
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set source "parasitics from $spef"
} elseif {$routed} {
  set spef [file join [setting TMPDIR /tmp] clock_report_[pid]_$mode.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set source "parasitics extracted from the routing"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "parasitics estimated from placement"
}
puts "clock_report: $mode mode at $corner, [file tail $database], $source"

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
  error "clock_report: $port reaches no clock multiplexer"
}

# clock pins behind a net, through buffers and clock gates, by full name
proc tree_sinks {net} {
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
    if {[regexp {^(BUF|HB)} $name]} {
      lappend found {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $name]} {
      lappend found {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return $found
}

# rising-edge insertion, midway between early and late as signoff takes it
proc insertion {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc summary {values} {
  set total [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# macro pins in a clock network, by full name
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [sta::is_clock $pin]} {
      dict set macro_pins [get_full_name $pin] $pin
    }
  }
}

# every register and macro clock pin that a clock reaches; clock gates are
# part of the tree
proc clock_pins {clock} {
  global macro_pins
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match ICG* [[[$pin instance] cell] name]]} {
      dict set found [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $macro_pins {
    foreach reached [get_property $pin clocks] {
      if {[get_full_name $reached] eq $clock} {
        dict set found $name $pin
      }
    }
  }
  return $found
}

# clock pin slew, judged at TT
if {$corner eq "TT"} {
  set pins $macro_pins
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  set worst {"" 0.0}
  set over 0
  dict for {name pin} $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > [lindex $worst 1]} {
      set worst [list $name $slew]
    }
  }
  puts [format "clock_report: %s at TT, %d clock pins, %d over %s ps, worst %s %.1f ps" \
    $mode [dict size $pins] $over $slew_limit {*}$worst]
  puts "figure $mode all slew $over [lindex $worst 1]"
  exit 0
}

# registers clocked straight from a port's net, with no tree between
set bare {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    lappend bare [get_full_name $pin]
  }
}
puts "clock_report: $mode: [llength $bare] register clock pins on a port's net [lrange $bare 0 3]"
puts "figure $mode all bare [llength $bare]"

set clocks {link_clk emu_clk}
if {$mode eq "func"} {
  lappend clocks cfg_clk
}
foreach clock $clocks {
  set multiplexer [clock_multiplexer $clock]
  set tree {}
  foreach name [tree_sinks [[$multiplexer findITerm Y] getNet]] {
    dict set tree $name 1
  }
  # the controller's own registers run on the raw port clock and share no
  # path with the tree's registers, so they are judged apart; any other
  # register on the raw clock counts with the tree
  set controller [string range [$multiplexer getName] 0 [string last . [$multiplexer getName]]]
  set tree_values {}
  set other_values {}
  set macros 0
  set earliest {"" 1e9}
  set latest {"" -1e9}
  dict for {name pin} [clock_pins $clock] {
    if {![dict exists $tree $name] && [string first $controller $name] == 0} {
      lappend other_values [insertion $pin]
      continue
    }
    set value [insertion $pin]
    lappend tree_values $value
    if {$value < [lindex $earliest 1]} {
      set earliest [list $name $value]
    }
    if {$value > [lindex $latest 1]} {
      set latest [list $name $value]
    }
    if {[dict exists $macro_pins $name]} {
      incr macros
    }
  }
  if {![llength $tree_values]} {
    puts "clock_report: $mode $clock reaches no register behind [$multiplexer getName]"
    continue
  }
  lassign [summary $tree_values] count low mean high
  puts [format "clock_report: %s %s behind %s: %d clock pins (%d on macros), insertion %.1f min, %.1f mean, %.1f max, skew %.1f ps" \
    $mode $clock [$multiplexer getName] $count $macros $low $mean $high [expr {$high - $low}]]
  puts "figure $mode $clock tree $count $low $mean $high"
  puts [format "clock_report: %s %s earliest %s %.1f ps, latest %s %.1f ps" $mode $clock \
    {*}$earliest {*}$latest]
  if {[llength $other_values]} {
    lassign [summary $other_values] count low mean high
    puts [format "clock_report: %s %s ahead of %s: %d controller registers, insertion %.1f to %.1f ps" \
      $mode $clock [$multiplexer getName] $count $low $high]
    puts "figure $mode $clock controller $count $low $mean $high"
  }
}
