set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# The router reaches a macro pin only from a track of the top, and the partition pins lie on
# the partition's own tracks. A macro is therefore moved in steps of the placement grid,
# towards the channel or the band, until the clock pin, and with it every pin on the same
# layer, lies on a top track. The pins of an SRAM run along M4, so it moves in y, in
# manufacturing grid steps.
proc track_miss {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $::macro_clock_pin]
  set box [$iterm getBBox]
  set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set tracks [$grid getGridY]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $tracks first second
  expr {($center - $first) % ($second - $first)}
}

proc place_on_track {inst x y orientation step_x step_y} {
  for {set k 0} {$k < 64} {incr k} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
      -location [list [expr {$x + $k * $step_x}] [expr {$y + $k * $step_y}]]
    if {[track_miss $inst] == 0} {
      $inst setPlacementStatus FIRM
      return
    }
  }
  flow_fail "no place for [$inst getName] puts its pins on the tracks"
}

# A via that the router drops from M6 onto a partition pin covers pin_via_reach of M5 on
# each side of its center. Where that crosses the inner end of the pin it meets the
# partition obstruction, so each partition moves towards the band, by less than one M6
# track, until a track lies pin_via_reach inside the inner end of its pins.
proc band_shift {inst band_above} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$inst findITerm $::macro_clock_pin] getBBox]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $::pin_via_layer]]
  lassign [$grid getGridY] first second
  set pitch [expr {$second - $first}]
  set reach [expr {round($::pin_via_reach * $dbu)}]
  if {$band_above} {
    return [expr {($first - [$box yMin] - $reach) % $pitch}]
  }
  expr {-(([$box yMax] - $reach - $first) % $pitch)}
}

# PARTITIONS
# Each copy is turned so that its ports, drawn on the south edge of u_bank0 towards the east,
# land on the band at the inner corner beside the crossbar.
set banks {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq $bank_cell} {
    dict set banks [$inst getName] $inst
  }
}
set master [[dict get $banks u_bank0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $bank_width) > 0.001 || abs($height - $bank_height) > 0.001} {
  flow_fail "the partition abstract is $width x $height um, the settings expect $bank_width x $bank_height"
}

set column_x [dict create \
  west $core_margin \
  east [expr {$core_margin + $bank_width + $channel_width}]]
set row_y [dict create \
  south $core_margin \
  north [expr {$core_margin + $bank_height + $band_height}]]
foreach {name column row orientation} $bank_places {
  if {![dict exists $banks $name]} {
    flow_fail "no partition $name"
  }
  set inst [dict get $banks $name]
  set step [expr {$column eq "west" ? $site_width : -$site_width}]
  place_on_track $inst [dict get $column_x $column] [dict get $row_y $row] $orientation $step 0
  lassign [$inst getLocation] x y
  set y [expr {$y + [band_shift $inst [expr {$row eq "south"}]]}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -orientation $orientation -exact -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus FIRM
}
if {[dict size $banks] != [llength $bank_places] / 4} {
  flow_fail "[dict size $banks] partitions for [expr {[llength $bank_places] / 4}] places"
}

# FIFO SRAMS
# Side by side at the east end of the band, centred in it. The eastern one stands on the core
# edge and the western one leaves a gap for the eastern one's pins.
set srams [lmap inst [macro_insts] {
  if {[[$inst getMaster] getName] ne $macro_cell} continue
  set inst
}]
if {[llength $srams] != 2} {
  flow_fail "[llength $srams] FIFO SRAMs, two expected"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set band_y [expr {$core_margin + $bank_height}]
set y [snap [expr {$band_y + ($band_height - $sram_height) / 2}] $core_margin $row_height]
set east_x [snap [expr {$die_width - $core_margin - $sram_width}] $core_margin $site_width]
set west_x [snap [expr {$east_x - $sram_gap - $sram_width}] $core_margin $site_width]
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid] / double($dbu)}]
foreach sram $srams x [list $west_x $east_x] {
  place_on_track $sram $x $y $sram_orientation 0 $grid
}
