source [file join [file dirname [info script]] views_timing.tcl]

set mode $::env(VIEWS_MODE)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set report_lines {}

proc line {args} {
  global report_lines
  lappend report_lines [join $args]
}

proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return [string trimright $text]
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# the path ends of a search are freed by the next one, so only figures leave here
proc worst_path {args} {
  set worst {}
  foreach end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {![llength $worst] || [$end slack] < [lindex $worst 0]} {
      set worst [list [$end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc failing_endpoints {args} {
  set found {}
  foreach end [sta::find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[$end slack] < 0} {
      set name [get_full_name [get_property $end endpoint]]
      if {![dict exists $found $name] || [$end slack] < [dict get $found $name]} {
        dict set found $name [$end slack]
      }
    }
  }
  return $found
}

proc total {slacks} {
  return [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
}

proc full_path {delay from to args} {
  return [captured report_checks -path_delay $delay -from $from -to $to {*}$args \
    -format full_clock_expanded -fields {capacitance slew} -digits 2]
}

# the budget as the mode's SDC sets it; an output delay enters the required
# time with its sign turned, and a set_max_delay overrides both
proc budget {text} {
  if {[regexp -line {(-?[0-9.]+)\s+-?[0-9.]+\s+(max_delay|min_delay)$} $text -> value kind]} {
    return "$kind [format %.2f $value]"
  }
  if {[regexp -line {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay} $text -> value]} {
    return [format %.2f $value]
  }
  if {[regexp -line {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*output external delay} $text -> value]} {
    return [format %.2f [expr {$value == 0 ? 0.0 : -$value}]]
  }
  error "views: no port budget in the path\n$text"
}

# every clock must run on its built tree
set clock_names {}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "views: [get_name $clock] is not propagated in $mode"
  }
  lappend clock_names [get_name $clock]
}

line "csa timing at $kit_corner in $mode mode"
line ""
line "database     $::env(VIEWS_ODB)"
line "parasitics   $spef"
line "constraints  $constraints (corner role $::env(SIGNOFF_ROLE))"
line "clocks       [join [lsort $clock_names] {, }], propagated"
line ""

# totals
line "Totals"
line ""
foreach delay {max min} {
  line [captured report_wns -$delay -digits 2]
  line [captured report_tns -$delay -digits 2]
  line [captured report_worst_slack -$delay -digits 2]
}
line ""

# worst path of each group
set group_paths {}
set failing {}
line "Path groups"
line ""
line [format "%-14s %10s %8s %12s %10s %8s %12s" group setup failing "setup tns" hold failing "hold tns"]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set row [list $group]
  set timed 0
  foreach delay {max min} {
    set worst [worst_path -path_delay $delay -path_group [list $group]]
    if {![llength $worst]} {
      lappend row - - -
      continue
    }
    set timed 1
    lappend group_paths [list $group $delay {*}$worst]
    set slacks [dict values [failing_endpoints -path_delay $delay -path_group [list $group]]]
    lappend row [ps [lindex $worst 0]] [llength $slacks] [ps [total $slacks]]
  }
  if {$timed} {
    line [format "%-14s %10s %8s %12s %10s %8s %12s" {*}$row]
  }
}
line ""

# whole design, each endpoint once
set figures [list $mode $corner]
foreach delay {max min} {
  set worst [sta::worst_slack_cmd $delay]
  set slacks [dict values [failing_endpoints -path_delay $delay]]
  lappend figures [ps $worst] [ps [sta::total_negative_slack_cmd $delay]] [llength $slacks]
  line [format "%s: worst %s ps, %d failing endpoints" [dict get {max setup min hold} $delay] \
    [ps $worst] [llength $slacks]]
}
line ""

# port paths against the budgets of the mode
set interfaces {
  lrx lrx_* ltx ltx_* erx erx_* etx etx_* csr csr_* scan {scan_in* scan_out*}
}
set port_paths {}
set port_worst {max {} min {}}
line "Interface ports"
line ""
line [format "%-5s %-6s %-5s %18s %10s  %-22s %s" interface side check budget slack port register]
foreach {interface patterns} $interfaces {
  foreach side {input output} {
    set ports [get_ports -quiet -filter "direction == $side" $patterns]
    if {![llength $ports]} {
      continue
    }
    foreach delay {max min} {
      set check [dict get {max setup min hold} $delay]
      if {$side eq "input"} {
        set worst [worst_path -path_delay $delay -from $ports]
      } else {
        set worst [worst_path -path_delay $delay -to $ports]
      }
      if {![llength $worst]} {
        line [format "%-5s %-6s %-5s %18s %10s  %s" $interface $side $check - - "no timed path"]
        continue
      }
      lassign $worst slack start end
      set text [full_path $delay $start $end]
      lappend port_paths "$interface $side $check" $text
      set port $start
      set register $end
      if {$side eq "output"} {
        set port $end
        set register $start
      }
      line [format "%-5s %-6s %-5s %18s %10s  %-22s %s" $interface $side $check [budget $text] \
        [ps $slack] $port $register]
      set known [dict get $port_worst $delay]
      if {![llength $known] || $slack < $known} {
        dict set port_worst $delay $slack
      }
    }
  }
}
line ""
foreach delay {max min} {
  set slack [dict get $port_worst $delay]
  if {[llength $slack]} {
    lappend figures [ps $slack]
  } else {
    lappend figures -
  }
}

# clock arrivals
line "Clocks"
line ""
foreach name [lsort $clock_names] {
  line [format "%s mean register arrival %.2f ps" $name [mean_clock_arrival $name]]
}
line ""
line [captured report_clock_latency -digits 2]
line ""
line [captured report_clock_skew -setup -digits 2]
line ""
line [captured report_clock_skew -hold -digits 2]
line ""

line "Worst path of each group"
foreach path $group_paths {
  lassign $path group delay slack start end
  line ""
  line "$group, [dict get {max setup min hold} $delay]"
  line ""
  line [full_path $delay $start $end -path_group [list $group]]
}
line ""

line "Worst path of each interface"
foreach {title text} $port_paths {
  line ""
  line $title
  line ""
  line $text
}

# written whole or not at all
set report $::env(VIEWS_REPORT)
file mkdir [file dirname $report]
set stream [open $report.part w]
puts $stream [join $report_lines \n]
close $stream
file rename -force $report.part $report
puts "views: wrote $report"
puts "views: summary $figures"
