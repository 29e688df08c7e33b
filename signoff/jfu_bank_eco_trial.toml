include = "signoff/jfu_bank.limits.toml"
design = "$trial/design.json"

# -D build=FOLDER names the build folder of the routed base, and -D trial=FOLDER the trial's own
# folder, which make jfu_bank-eco-trial writes.
[vars]
build = "build"
trial = "build/eco/jfu_bank_trial"

[files]
synth = "$trial/1_synth.v"
def = "$trial/6_final.def"
gds = "$trial/6_final.gds"

# The layout tool's database has a newer schema than sign-off's reader takes, so the start is the
# DEF that the final stage writes from the same database.
[frozen]
start = "$build/jfu_bank/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on spare cells: every cell, fill included, keeps its master and place, and the partition's pins and outline stay those of the base, so only wires and vias change"

[[mode]]
name = "func"
sdc = ["sdc/jfu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/jfu_bank.shift.sdc"]

# Port budgets from Partition budgets, section Port budgets: half the functional period to the
# outside. Shift keeps the same delays, at least the 400 ps of the 800 ps grade.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["req_op[1]"]
reason = "bit 1 of req_op is reserved, driven 0 and not read (Sombor-JFU interface, section Partition ports)"

# Power from the full-rate phases of the workload run, after reset and the first clear.
[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

# SRAM clock gates: each planted fault must fail the partition bench.
[[fault]]
patch = "tests/cases/sram_gate_off.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/sram_gate_late.patch"
fails = "bench"
