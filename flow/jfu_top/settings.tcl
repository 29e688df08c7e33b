# DESIGN
set design jfu_top
set site asap7sc7p5t

# OUTLINE
# Two partitions and the channel across, two partitions and the band up, and the margin all round.
set bank_size {175.932 97.20}                  ;# x y, must equal the partition abstract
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
set macro_halo {5.4 1.08}                      ;# x y; the x halo closes the channels to cells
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

# POWER GRID
set rail_width 0.018
set band_strap {M5 0.12 2.16}                  ;# layer, width, pitch
set mesh_straps {M8 1.6 10.8 M9 1.6 10.8}      ;# layer, width, pitch of each mesh layer
set mesh_cut_pitch {M5 0.078 M8 0.114}         ;# lower layer of a joint and its via cut pitch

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
set hold_margin 0
set hold_free_pins {}                          ;# the FIFO SRAMs close no loop, so every pin may take hold buffers

# POWER
# Watts per macro for the placement estimate. A partition counts its eight SRAMs at 3 mW and
# about 16 mW of logic.
set macro_power {fakeram_256x64 0.003 jfu_bank 0.040}
set power_activity 0.2                         ;# toggles per cycle
