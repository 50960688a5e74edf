# buffer trees placed by the location of their sinks

# equal halves along the longer side of the sinks' box
proc halve {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 3]
    lappend ys [lindex $sink 4]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 3 : 4}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc midpoint {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# macros and their halo, which no buffer may sit on
proc load_macro_boxes {} {
  global block macro_boxes
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
}

# a point moved off any macro and its halo, to the nearer side inside the core
proc legal_point {x y} {
  global block dbu macro_boxes
  set halo [expr {round(1.5 * $dbu)}]
  set core [$block getCoreArea]
  foreach box $macro_boxes {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set inside {}
    foreach move [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]] {
      lassign $move distance mx my
      if {$mx > [$core xMin] && $mx < [$core xMax] && $my > [$core yMin] && $my < [$core yMax]} {
        lappend inside $move
      }
    }
    lassign [lindex [lsort -integer -index 0 $inside] 0] distance x y
  }
  return [list $x $y]
}

proc place_buffer {name master x y} {
  global block
  lassign [legal_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# width plus height of the sinks' box
proc span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 3]
    lappend ys [lindex $sink 4]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# groups of at most size sinks within span, split along the longer side
proc leaf_groups {sinks size span} {
  if {[llength $sinks] <= $size && ([span $sinks] <= $span || [llength $sinks] == 1)} {
    return [list $sinks]
  }
  set groups {}
  foreach half [halve $sinks] {
    lappend groups {*}[leaf_groups $half $size $span]
  }
  return $groups
}

proc centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 3]}]
    set y [expr {$y + [lindex $sink 4]}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

# one buffer driving the given pins
proc drive {name master x y pins} {
  global block location_buffers
  incr location_buffers
  set buffer [place_buffer ${name}_buffer $master $x $y]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

# A tree of buffers by location: a buffer at the centre of each group of
# sinks, up to six neighbouring groups driven from the middle of them, and
# above that two halves at a time from midway between them. Returns the
# input pin of the subtree's buffer and its place.
proc location_tree {name sinks size span leaf_master node_master} {
  set groups [leaf_groups $sinks $size $span]
  if {[llength $groups] == 1} {
    return [drive $name $leaf_master {*}[centre $sinks] [lmap sink $sinks {lindex $sink 0}]]
  }
  set children {}
  set index 0
  if {[llength $groups] <= 6} {
    foreach group $groups {
      lappend children [drive ${name}_$index $leaf_master {*}[centre $group] \
        [lmap sink $group {lindex $sink 0}]]
      incr index
    }
    set points [lmap child $children {list "" "" "" {*}[lrange $child 1 2]}]
    return [drive $name $node_master {*}[centre $points] [lmap child $children {lindex $child 0}]]
  }
  foreach half [halve $sinks] {
    lappend children [location_tree ${name}_$index $half $size $span $leaf_master $node_master]
    incr index
  }
  lassign [midpoint [lrange [lindex $children 0] 1 2] [lrange [lindex $children 1] 1 2]] x y
  return [drive $name $node_master $x $y [lmap child $children {lindex $child 0}]]
}

