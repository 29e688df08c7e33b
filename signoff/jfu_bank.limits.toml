kind = "block"
kit = "asap7"
cells = 46000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# 3 mW per SRAM at full rate at 1.125 GHz, scaled to full rate at 1.25 GHz.
[power]
macro_mw.fakeram_256x64 = 3.34

# Ceiling: the outline frozen with the RTL in release 1.0, 182.952 x 97.20 um at 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 17800
