array unset ::scan_clock_roots

# clock root of a flop's clock pin: the top port or the clock multiplexer
# that drives it, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return "none"
  }

  # a clock net has thousands of pins, so each is traced once
  set key [$net getId]
  if {[info exists ::scan_clock_roots($key)]} {
    return $::scan_clock_roots($key)
  }
  set ::scan_clock_roots($key) [scan_trace_clock $net]
  return $::scan_clock_roots($key)
}

proc scan_trace_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match AO22* $master]} {
      return "mux:[$inst getName]"
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      return "other:[$inst getName]"
    }
    set net [[$inst findITerm $input] getNet]
  }
  return "none"
}

proc scan_master_name {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc scan_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
