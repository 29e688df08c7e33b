kind = "block"
kit = "asap7"
cells = 32000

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

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW per SRAM at full rate at 1.125 GHz, scaled to full rate at 1.25 GHz.
[power]
macro_mw.fakeram_256x64 = 3.34

[[goal]]
figure = "bench_build_keys_per_cycle"
min = 4.0

[[goal]]
figure = "bench_probe_keys_per_cycle"
min = 4.0

[[goal]]
figure = "bench_merge_words_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Ceiling: the outline frozen with the RTL in release 1.0, 378.324 x 246.78 um from partitions at
# 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 93400
