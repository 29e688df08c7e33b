include = "signoff/jfu_bank.limits.toml"
design = "designs/jfu_bank.json"

# The build folder can be moved with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/jfu_bank/1_synth.v"
def = "$build/jfu_bank/6_final.def"
gds = "$build/jfu_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/jfu_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/jfu_bank.shift.sdc"]

# Port budgets from Partition budgets, section Port budgets. Shift keeps the same delays.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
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

# The partition's own bench reaches what the top's ports cannot: tests queued behind sets,
# results held at the arbiter, and every credit count of 0 to 2.
[[extra_bench]]
top = "jfu_bank_tb"
files = ["tb/jfu_bank_tb.sv"]
plusargs = ["+test=queues", "+test=merges", "+test=clear", "+test=reset", "+test=random +seed=1"]
