set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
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
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [dict get $column_x $column] [dict get $row_y $row]]
  [dict get $banks $name] setPlacementStatus FIRM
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
foreach sram $srams x [list $west_x $east_x] {
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $sram_orientation -exact
  $sram setPlacementStatus FIRM
}
