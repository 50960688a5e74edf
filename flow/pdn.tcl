source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1, straps on M5 and M6, sparse M7 for the vias to M8, and the
# block's supply pins on M9
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
# the 18 nm M1 rail (70 ohm/um) carries each cell's current to the nearest
# via stack, and with straps every 5.4 um route_2 dropped 4.47%, 25 of its
# 28 mV along 4.5 um of rail. M2 rails would take the M2 track that holds a
# third of the signal wiring.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7, and between M8 and M9, break
# the cut spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros take M5 straps across their M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains Core -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M2 end-caps on the rail vias
#
# the deck wants 30 nm between the corners of two V1 cuts where neither has M2
# reaching more than 5 nm past it (an end-cap), and 27 nm where one has. The
# router keeps the technology LEF's 18 nm and puts signal vias 27 nm from the
# rail's cuts, on the track beside the rail. pdngen's M2 ends at most 5 nm past
# the end cuts of a rail via, so M2 is drawn on to 15 nm past them.
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set reach [expr {round(0.015 * [$block getDbUnitsPerMicron])}]
set caps 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set boxes {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
        continue
      }
      set cuts {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "V1"} {
          lappend cuts $box
        }
      }
      if {$cuts eq ""} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set x0 [tcl::mathfunc::min {*}[lmap box $cuts {$box xMin}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $cuts {$box xMax}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $cuts {$box yMin}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $cuts {$box yMax}]]
      lappend boxes [list [expr {$x + $x0 - $reach}] [expr {$y + $y0}] [expr {$x + $x1 + $reach}] [expr {$y + $y1}]]
    }
    foreach box $boxes {
      odb::dbSBox_create $swire $m2 {*}$box STRIPE
      incr caps
    }
  }
}
if {$caps == 0} {
  error "pdn: the grid has no V1 cut to cap"
}
puts "pdn: $caps rail vias capped on M2"

save_stage 3_pdn
