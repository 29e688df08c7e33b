# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND GRID
# Rails along the band rows and M5 straps over them, as inside a partition.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $band_strap layer width pitch
add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $layer]

# DIE MESH
# M8 and M9 cover the whole core, partitions included, and carry nothing else. A stack from
# M5 to M8 takes at most stack_rows rows of cuts: across a whole M8 strap its M6 pad would
# stand 1.5 um tall, over the deck's 0.64 um, and its outer V7 cuts would lack M7 around them.
foreach {layer width pitch} $mesh_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [dict get $mesh_cut_pitch M5] -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $mesh_cut_pitch M8]

# PARTITION DROPS
# The mesh lands on the M5 supply pins of every partition through M6 and M7. The halo keeps
# the band straps off the partition edge, so that the ports can leave their pins on M5.
define_pdn_grid -name bank -macro -cells $bank_cell -voltage_domains CORE -grid_over_boundary \
  -halo [lrepeat 4 $bank_grid_halo]
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch [dict get $mesh_cut_pitch M5] -max_rows $stack_rows

# SRAM GRID
# The SRAM supply pins are M4 bars across the whole macro; the band straps land on them.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name sram -macro -cells $macro_cell -voltage_domains CORE -halo [list $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch [dict get $mesh_cut_pitch M5] -max_rows $stack_rows

# MESH RESISTANCE
# The kit gives M8 and M9 no resistance, and the drop estimate after placement stops on that
# (PSM-0021). These are the extraction rules' figures, kept in the database from here on.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
