source [file join [file dirname [info script]] scan_common.tcl]

proc scan_is_first_stage {entry pattern} {
  string match $pattern [[lindex $entry 0] getName]
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# removes cells that drive nothing any more, and the nets left without a driver
proc scan_remove_unloaded {block inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      scan_remove_unloaded $block [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# own scope, because the flow sources this script at its top level
apply {{} {
  set block [ord::get_db_block]
  set chain_count [scan_setting SCAN_CHAINS 32]
  set first_stage_pattern [scan_setting SCAN_SYNC_FIRST_STAGE {*sync_stage1*}]
  set chain_file [scan_setting SCAN_CHAIN_FILE [file join [scan_setting RESULTS_DIR .] scan_chains.txt]]

  # scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![string match mux:* $root]} {
      error "scan_stitch: [$inst getName] is clocked from $root, not from a clock controller"
    }
    set domain [string range $root 4 end]
    foreach {key word} {link link emu emu cfg cfg} {
      if {[string match *$word* $domain]} {
        set domain $key
      }
    }
    set location [$inst getLocation]
    dict lappend domains $domain [list $inst {*}$location]
  }
  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
  }
  if {[dict size $domains] > $chain_count} {
    error "scan_stitch: more clock domains than chains"
  }

  # one chain a domain, and each further chain to the domain whose chains are longest
  set chains_of {}
  dict for {domain flops} $domains {
    dict set chains_of $domain 1
  }
  for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
    set longest ""
    set longest_length 0
    dict for {domain flops} $domains {
      set length [expr {double([llength $flops]) / [dict get $chains_of $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr chains_of $longest
  }
  set mean [expr {double($total) / $chain_count}]
  set limit [expr {int(floor(1.05 * $mean))}]

  # each domain is cut into stripes of equal count along x, and a chain runs up
  # the left half of its stripe and down the right half, so that both of its
  # ends lie at the south edge with the scan pins
  set chains {}
  set moved_ends 0
  dict for {domain flops} $domains {
    set count [dict get $chains_of $domain]
    set flops [lsort -integer -index 1 $flops]
    set size [llength $flops]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set end [expr {($size * ($index + 1)) / $count}]
      set stripe [lsort -integer -index 1 [lrange $flops $start [expr {$end - 1}]]]
      set start $end
      set half [expr {[llength $stripe] / 2}]
      set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
      set order [concat $up $down]

      # a chain must not end on the first stage of a synchronizer
      set last [expr {[llength $order] - 1}]
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![scan_is_first_stage [lindex $order $last] $first_stage_pattern]} {
          break
        }
        if {![scan_is_first_stage [lindex $order $other] $first_stage_pattern]} {
          set moved [lindex $order $other]
          set order [lreplace $order $other $other]
          lappend order $moved
          incr moved_ends
          break
        }
      }
      if {[scan_is_first_stage [lindex $order end] $first_stage_pattern]} {
        error "scan_stitch: a chain of $domain holds only synchronizer first stages"
      }
      if {[llength $order] > $limit} {
        error "scan_stitch: a chain of $domain has [llength $order] flops, above $limit"
      }
      set middle [expr {([lindex $order 0 1] + [lindex $order end 1]) / 2}]
      lappend chains [list $middle $domain $order]
    }
  }

  # scan ports in order of the chains along x
  set out_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set stream [open $chain_file w]
  set port 0
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain middle domain order

    # scan_out was tied low in the RTL; its driver goes, and a port that shares
    # its net with another gets a net of its own
    set out_net [scan_port_net $block "scan_out\[$port\]"]
    if {[llength [$out_net getBTerms]] > 1} {
      set out_net [odb::dbNet_create $block "scan_out_$port"]
      [$block findBTerm "scan_out\[$port\]"] connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        scan_remove_unloaded $block $driver
      }
    }

    set previous [scan_port_net $block "scan_in\[$port\]"]
    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_output_net $block $inst]
    }
    set last [lindex $order end 0]
    set buffer [odb::dbInst_create $block $out_buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    if {[$last getPlacementStatus] ne "NONE"} {
      $buffer setLocation {*}[$last getLocation]
      $buffer setPlacementStatus PLACED
    }

    puts $stream [format "%d %s %d %s %s" $port $domain [llength $order] \
      [[lindex $order 0 0] getName] [$last getName]]
    incr port
  }
  close $stream

  set tie [$block findInst scan_si_tie]
  if {$tie ne "NULL"} {
    scan_remove_unloaded $block $tie
  }

  set lengths {}
  foreach chain $chains {
    lappend lengths [llength [lindex $chain 2]]
  }
  puts [format "scan_stitch: %d flops in %d chains, mean %.1f, longest %d (limit %d), shortest %d" \
    $total $chain_count $mean [tcl::mathfunc::max {*}$lengths] $limit [tcl::mathfunc::min {*}$lengths]]
  puts "scan_stitch: $moved_ends chain ends moved off a synchronizer first stage"
  dict for {domain count} $chains_of {
    puts "scan_stitch: $domain [llength [dict get $domains $domain]] flops in $count chains"
  }
}}
