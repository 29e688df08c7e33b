# DESIGN
set design jfu_top
set site asap7sc7p5t

# OUTLINE
# Two partitions and the channel across, two partitions and the band up, and the margin all round.
set bank_size {178.632 94.77}                  ;# x y, must equal the partition abstract
set core_margin 1.08                           ;# pins sit in the margin
set channel_width 10.26                        ;# between the two partitions of a row
set band_height 50.22                          ;# top logic between the partition rows
lassign $bank_size bank_width bank_height
set die_width [expr {2 * $core_margin + 2 * $bank_width + $channel_width}]
set die_height [expr {2 * $core_margin + 2 * $bank_height + $band_height}]

# MACROS
set bank_cell jfu_bank
set bank_places {
  u_bank0 west north R0
  u_bank1 east north MY
  u_bank2 west south MX
  u_bank3 east south R180
}
set macro_cell fakeram_256x64
set sram_orientation R0                        ;# pins face west, towards the egress logic
set sram_gap 5.4                               ;# between the two SRAMs, for the pins of the eastern one
set macro_halo {5.4 1.0}                       ;# x y; the x halo closes the channels to cells
set pin_via_layer M6                           ;# the layer from which the router lands on partition pins
set pin_via_reach 0.027                        ;# um of M5 that its via covers beyond its center
set allowed_orientations {R0 MY MX R180}

# PINS
set pin_layers {M4 M5}                         ;# horizontal, vertical
set west_pins {in_*}
set east_pins {out_*}
set south_pins {clk rst_n scan_*}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9
set route_adjustment 0.2                       ;# share of each layer's tracks kept back in global routing
set antenna_margin 10                          ;# percent under the kit's antenna ratios

# FILL
# The filler next to a cell must share its threshold implant, so every flavour in use is listed.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# POWER GRID
set rail_width 0.018
set band_strap {M5 0.12 2.16}                  ;# layer, width, pitch
set mesh_straps {M8 1.6 5.4 M9 1.6 5.4}        ;# layer, width, pitch of each mesh layer
set mesh_cut_pitch {M5 0.078 M8 0.114}         ;# lower layer of a joint and its via cut pitch
set stack_rows 8                               ;# M6 pad of 0.60 um, not a multiple of the 64 nm width
set bank_grid_halo 1.0                         ;# um around each partition kept free of band straps

# CLOCK TREE
set clock_port clk
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30                          ;# ps, the tree builder's bound
set clock_skew_limit 38                        ;# ps, top registers and SRAMs around the register mean
set clock_level_window {-32 9}                ;# ps, partition register mean less top register mean (floorplan, Clocking)
# The drift is the mean rise of the four partition levels from the tree stage's estimate to
# the routed layout under sign-off's extraction, on the first routed top of release 1.5
# (runs/wire_rc.rst, section On the 1.5 layouts). Release 1.4 took -2.4 and -1.7 from 1.3.
set clock_level_drift {slow -1.2 fast -0.9}     ;# ps, rise of that offset from the tree's estimate to the routed layout
set macro_clock_pin clk
set macro_clock_advance 0                      ;# ps ahead of the register mean
set macro_clock_reach 80                       ;# um from an SRAM clock gate to the tree net that feeds it
set sram_gate_pattern ICG*                     ;# the SRAM wrapper's clock gate
set sram_gate_clock_pin CLK
set sram_gate_output_pin GCLK
set sram_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
set sram_clock_slew_limit 150                  ;# ps at SS
set scan_enable_fanout 64                      ;# loads of any one net of the scan enable tree

# SCAN
set scan_chains 8
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_banks {u_bank0 u_bank2 u_bank3 u_bank1} ;# west to east, two top chains each

# PLACEMENT
set place_density 0.55
set cell_budget 32000                          ;# locked limit; the plan of 16,000 is tracked in runs/
set slvt_limit 28.0                            ;# percent of placed cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* SDFL* DHL* DLL* ICGx*}
set hold_margin 3                              ;# ps, for what detailed routing moves after the last repair
# The ECO repairs hold to hold_margin and the most by which the flow reads hold above sign-off on
# the same routed layout, at least 1 ps: 0.05 ps on the 1.3 layout (runs/correlation.rst).
set eco_hold_margin 4                          ;# ps
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_free_pins {}                          ;# the FIFO SRAMs close no loop, so every pin may take hold buffers

# POWER
# Watts per macro for the placement estimate. A partition counts its eight SRAMs at 3 mW and
# about 16 mW of logic.
set macro_power {fakeram_256x64 0.003 jfu_bank 0.040}
set power_activity 0.2                         ;# toggles per cycle

# SPARE CELLS
set spare_share 2.0                            ;# percent of the standard-cell area at placement
set spare_spread_limit 30                      ;# um, Manhattan, from any flop to the nearest group
