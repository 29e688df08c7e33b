# PORTS
# Every port faces the band, in the half next to the crossbar.
lassign $pin_span west east
set from [expr {$west * $die_width}]
set to [expr {$east * $die_width - $core_margin}]
set_io_pin_constraint -region $pin_edge:$from-$to -pin_names [get_ports *]
lassign $pin_layers horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance $core_margin
