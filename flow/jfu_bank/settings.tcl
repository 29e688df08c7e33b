# DESIGN
set design jfu_bank
set site asap7sc7p5t

# OUTLINE
set die_width 178.632
set die_height 94.77
set core_margin 1.08                           ;# pins sit in the margin, clear of the M5 straps
set utilization_target 54.0                    ;# percent, cells, taps and macros over the core, after routing

# MACROS
set macro_cell fakeram_256x64
set macro_orientations {MY R0}                 ;# left and right macro of each facing pair
set macro_halo {1.08 1.08}                     ;# x y, kept free of rows and cells
set macro_gap 0.54                             ;# between pairs that stand back to back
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
set route_adjustment 0.2                       ;# share of each layer's tracks kept back in global routing
set antenna_margin 10                          ;# percent under the kit's antenna ratios

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# CLOCK TREE
set clock_port clk
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30                          ;# ps, the tree builder's bound
set clock_skew_limit 38                        ;# ps, registers and macros around the register mean
set macro_clock_pin clk
set macro_clock_advance 25                     ;# ps ahead of the register mean, for hold at the macro inputs
set macro_clock_candidates 10                  ;# nearest tree nets tried for each SRAM clock gate
set sram_gate_pattern ICG*                     ;# the SRAM wrapper's clock gate
set sram_gate_clock_pin CLK
set sram_gate_output_pin GCLK
set sram_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
set sram_clock_slew_limit 150                  ;# ps at SS; 1.2's pair buffers gave 126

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
set hold_margin 6                              ;# ps, for what detailed routing moves after the last repair
# The ECO repairs hold to hold_margin and the most by which the flow reads hold above sign-off on
# the same routed layout, at least 1 ps: 0.91 ps at the SRAM data inputs on the 1.3 layout, where
# the layout tool's timer takes 9% less effective load on the SRAM clock net (runs/correlation.rst).
set eco_hold_margin 7                          ;# ps
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_free_pins {wd_in*}                    ;# SRAM write data, the end of the merge loop

# POWER
set macro_power {fakeram_256x64 0.003}         ;# watts per macro at full rate
set power_activity 0.2                         ;# toggles per cycle for the placement estimate

# SPARE CELLS
set spare_share 2.0                            ;# percent of the standard-cell area at placement
set spare_spread_limit 30                      ;# um, Manhattan, from any flop to the nearest group
