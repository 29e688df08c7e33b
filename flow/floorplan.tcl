source flow/load.tcl

# OUTLINE
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
source flow/$::env(FLOW_LEVEL)/macros.tcl
check_macros
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/$::env(FLOW_LEVEL)/pins.tcl

save_stage 2_1_floorplan
