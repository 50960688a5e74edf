# instance boxes of a database, one line each: group x0 y0 x1 y1 (um)
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
  [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match *TAPCELL* [$master getName]] || [$master isFiller]} {
    continue
  } else {
    set name [$inst getName]
    if {[regexp {^(u_[a-z_]+)} $name -> group]} {
    } else {
      set group other
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
close $out
