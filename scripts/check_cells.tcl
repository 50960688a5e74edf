set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set final $flow_dir/6_final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set final $::env(CHECK_ODB)
}
set floorplan $flow_dir/2_floorplan.odb
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
  set floorplan $::env(CHECK_FLOORPLAN_ODB)
}

# the specification's limits; CHECK_SLVT_PCT can only tighten the share
set slvt_limit 28.0
if {[info exists ::env(CHECK_SLVT_PCT)]} {
  set slvt_limit [expr {min($slvt_limit, double($::env(CHECK_SLVT_PCT)))}]
}
set utilization_target 53.0
set aspect_target 1.5

set faults 0
proc fault {message} {
  global faults
  puts "check_cells: $message"
  incr faults
}

proc load_block {path} {
  if {![file exists $path]} {
    puts "check_cells: no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    puts "check_cells: no block in $path"
    exit 1
  }
  return $block
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc area {block box} {
  return [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
}

# cell and macro area as placed, fill and decaps left out
proc used_area {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  return $used
}

set block [load_block $final]
set die [$block getDieArea]
set core [$block getCoreArea]

# threshold voltage share of the placed logic cells: taps, fill and decaps
# are no logic and would dilute the share
set cells 0
set slvt 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fault "no placed cells in $final"
  set share 100.0
} else {
  set share [expr {100.0 * $slvt / $cells}]
}
if {$unplaced} {
  fault "$unplaced cells are not placed"
}
if {$share > $slvt_limit} {
  fault [format "slvt %d of %d cells (%.1f%%), above %.1f%%" $slvt $cells $share $slvt_limit]
}

# outline
set width [microns $block [$die dx]]
set height [microns $block [$die dy]]
set aspect [expr {$height / $width}]
if {abs($aspect - $aspect_target) > 0.01} {
  fault [format "die is %.3f x %.3f um, %.3f times as tall as wide, not %.1f" $width $height $aspect $aspect_target]
}

# starting utilization: the scan-ready netlist of the floorplan, taps
# included, over the core of this database, which must be the floorplan's
set start_block [load_block $floorplan]
set start_core [$start_block getCoreArea]
if {[microns $block [$core xMin]] != [microns $start_block [$start_core xMin]] ||
    [microns $block [$core yMin]] != [microns $start_block [$start_core yMin]] ||
    [microns $block [$core xMax]] != [microns $start_block [$start_core xMax]] ||
    [microns $block [$core yMax]] != [microns $start_block [$start_core yMax]]} {
  fault "the core differs from that of $floorplan"
}
set start [expr {100.0 * [used_area $start_block] / [area $block $core]}]
if {abs($start - $utilization_target) > 1.0} {
  fault [format "starting utilization %.1f%%, not %.0f%%" $start $utilization_target]
}
set final_utilization [expr {100.0 * [used_area $block] / [area $block $core]}]

puts [format "check_cells: %s: slvt %d of %d cells (%.1f%%, limit %.1f%%)" $final $slvt $cells $share $slvt_limit]
puts [format "check_cells: die %.3f x %.3f um (aspect %.3f), starting utilization %.1f%%, placed utilization %.1f%% without fill" \
  $width $height $aspect $start $final_utilization]
puts "check_cells: $faults faults"
if {$faults} {
  exit 1
}
