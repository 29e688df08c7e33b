# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSET
# A strap that lands on an SRAM's supply bars next to its pin edge puts its via within the
# 40 nm tip-to-tip spacing of the M4 wires on the pins (M4.S.2), which the router does not
# see because the SRAM is a black box. Of the offsets on the M5 track grid, the one that keeps
# the straps' vias farthest from every pin edge is taken.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set track_pitch 0.048
set bar_inset 0.048                            ;# the SRAM supply bars stop this far from the pin edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set pin_edges {}
foreach sram [macro_insts] {
  set box [$sram getBBox]
  set pin_x {}
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
    }
  }
  set pin_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    lappend pin_edges [list left [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  } else {
    lappend pin_edges [list right [expr {[$box xMax] / double($dbu)}] [expr {[$box xMin] / double($dbu)}]]
  }
}
set strap_offset {}
set best_clearance -1
for {set step 0} {$step * $track_pitch < $strap_pitch} {incr step} {
  set offset [expr {$step * $track_pitch}]
  set clearance 1e9
  for {set x [expr {$core_left + $offset}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
    foreach {low high} [list $x [expr {$x + $strap_width}] \
                          [expr {$x + $strap_width + $strap_spacing}] [expr {$x + 2 * $strap_width + $strap_spacing}]] {
      foreach edge $pin_edges {
        lassign $edge side pin far
        if {$side eq "left" && $high > $pin + $bar_inset && $low < $far} {
          set clearance [expr {min($clearance, $low - $pin)}]
        } elseif {$side eq "right" && $low < $pin - $bar_inset && $high > $far} {
          set clearance [expr {min($clearance, $pin - $high)}]
        }
      }
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set strap_offset $offset
  }
}
puts [format "FLOW strap_offset_um %.3f, vias %.3f um from the nearest SRAM pin edge" $strap_offset $best_clearance]

# CORE GRID
# Rails on M1 and M2 along the rows, and M5 straps that are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro; the M5 straps land on them.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name sram -macro -cells $macro_cell -voltage_domains CORE -halo [list $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
