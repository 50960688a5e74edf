source [file join [file dirname [info script]] scan_common.tcl]

# own scope, because the flow sources this script at its top level
apply {{} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # controllers and the cfg multiplexer run on the raw port clock and stay out
  set scan_skip_patterns [scan_setting SCAN_SKIP_PATTERNS {*_occ.* *clock_mux.*}]

  set scan_en_net [[$block findBTerm scan_en] getNet]

  # temporary tie for scan inputs, replaced when the chains are stitched
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set tie [odb::dbInst_create $block $tie_master scan_si_tie]
  set tie_net [odb::dbNet_create $block scan_si_tie]
  [$tie findITerm L] connect $tie_net

  set swapped 0
  set skipped {}
  foreach inst [$block getInsts] {
    set new_name [scan_master_name [[$inst getMaster] getName]]
    if {$new_name eq ""} {
      continue
    }
    set name [$inst getName]
    set root [scan_clock_root [$inst findITerm CLK]]
    set skip [string match port:* $root]
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend skipped $name
      continue
    }

    # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $new_name] $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    [$scan_flop findITerm SI] connect $tie_net
    if {$status ne "NONE"} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus $status
    }
    incr swapped
  }

  # functional clock gates take scan_en on their test enable, so that they
  # pass test_clk in shift; the controllers' own gates, clocked straight from
  # a port, keep theirs tied low
  set gates 0
  set kept_gates {}
  set released {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    set skip [string match port:* $root]
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend kept_gates [$inst getName]
      continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne "NULL" && $old_net ni $released} {
      lappend released $old_net
    }
    $test_enable disconnect
    $test_enable connect $scan_en_net
    incr gates
  }

  # a tie cell left driving nothing goes
  foreach net $released {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
    }
  }

  puts "scan_swap: $swapped flops swapped to SDFH, [llength $skipped] left out"
  puts "scan_swap: $gates clock gates take scan_en, [llength $kept_gates] keep a tied test enable"
  foreach name $kept_gates {
    puts "scan_swap: tied test enable kept on $name"
  }
  foreach name $skipped {
    puts "scan_swap: left out $name"
  }
}}
