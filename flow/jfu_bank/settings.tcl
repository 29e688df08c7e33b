# DESIGN
set design jfu_bank
set site asap7sc7p5t

# OUTLINE
set die_width 175.932
set die_height 97.20
set core_margin 1.08                           ;# pins sit in the margin, clear of the M5 straps
set utilization_target 54.0                    ;# percent, cells, taps and macros over the core, after routing

# MACROS
set macro_cell fakeram_256x64
set macro_orientations {MY R0}                 ;# left and right macro of each facing pair
set macro_halo {1.08 1.08}                     ;# x y, kept free of rows and cells
set allowed_orientations {R0 MY MX R180}

# PINS
set pin_edge bottom
set pin_span {0.75 1.0}                        ;# share of the die width, west to east
set pin_layers {M4 M5}                         ;# horizontal, vertical

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# ROUTING
set signal_layers {M2 M5}
set clock_layers {M4 M5}
set supply_pin_layer M5

# SCAN
set scan_chains 4
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# PLACEMENT
set place_density 0.62
set cell_budget 23000                          ;# placed cells, hold buffers included
set slvt_limit 28.0                            ;# percent of placed cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* SDFL* DHL* DLL* ICGx*}
set hold_margin 0
set hold_free_pins {wd_in*}                    ;# SRAM write data, the end of the merge loop

# POWER
set macro_power {fakeram_256x64 0.003}         ;# watts per macro at full rate
set power_activity 0.2                         ;# toggles per cycle for the placement estimate
