# SRAM PAIRS
# Each pair puts its two pin edges face to face across a channel that holds both merge
# loops. Pairs stand back to back, so the rest of the width goes to the channels.
set srams [macro_insts]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set pairs [expr {[llength $srams] / 2}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros go on the site grid in x. In y they sit on a row edge that is also on the M4
# track grid (2.16 um), so that their pins meet the tracks.
set step [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
proc snap {value grid direction} {
  expr {$grid * [tcl::mathfunc::$direction [expr {$value / $grid - 1e-6 * ($direction eq "ceil" ? 1 : -1)}]]}
}
# Pairs that stand back to back keep macro_gap apart, because their M4 obstructions reach
# the outline and would break the spacing rule if they nearly touched.
set span [snap [expr {$sram_width + ($core_width - 2 * $pairs * $sram_width - ($pairs - 1) * $macro_gap) / $pairs}] $step floor]
set channel [expr {$span - $sram_width}]
set pitch [snap [expr {2 * $sram_width + $channel + $macro_gap}] $step ceil]
while {($pairs - 1) * $pitch + 2 * $sram_width + $channel > $core_width} {
  set channel [expr {$channel - $step}]
  set pitch [snap [expr {2 * $sram_width + $channel + $macro_gap}] $step ceil]
}
set y [snap [expr {$core_top - $sram_height}] 2.16 floor]
puts [format "FLOW macro_channel_um %.3f" $channel]

# Overlaps are accepted here and left to the macro check, which names every fault at once.
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$core_left + $pair * $pitch}]
  set left [lindex $srams [expr {2 * $pair}]]
  set right [lindex $srams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$left getName] -location [list $x $y] \
    -orientation [lindex $macro_orientations 0] -exact -allow_overlap
  place_macro -macro_name [$right getName] -location [list [expr {$x + $sram_width + $channel}] $y] \
    -orientation [lindex $macro_orientations 1] -exact -allow_overlap
}
foreach sram $srams {
  $sram setPlacementStatus FIRM
}
