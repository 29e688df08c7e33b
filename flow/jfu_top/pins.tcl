# PORTS
# Keys enter on the west edge and words leave on the east edge, both level with the band.
# Clock, reset and scan come up the southern channel, between the placed partitions.
set band_bottom [expr {$core_margin + $bank_height}]
set band_top [expr {$band_bottom + $band_height}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_west [expr {[[[$block findInst u_bank2] getBBox] xMax] / double($dbu)}]
set channel_east [expr {[[[$block findInst u_bank3] getBBox] xMin] / double($dbu)}]

set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names [get_ports $west_pins]
set_io_pin_constraint -region right:$band_bottom-$band_top -pin_names [get_ports $east_pins]
set_io_pin_constraint -region bottom:$channel_west-$channel_east -pin_names [get_ports $south_pins]
lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance $core_margin
