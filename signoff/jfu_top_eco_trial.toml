include = "signoff/jfu_top.limits.toml"
design = "$trial/design.json"

# -D build=FOLDER names the build folder of the routed base, with the partition views that the
# top was built against, and -D trial=FOLDER the trial's own folder, which make jfu_top-eco-trial
# writes. The partition comes from its own final folder and sign-off run, which -D bank=FOLDER
# and -D bank_signoff=FOLDER can move.
[vars]
build = "build"
bank = "build/jfu_bank"
bank_signoff = "build/signoff/jfu_bank"
trial = "build/eco/jfu_top_trial"

[files]
synth = "$trial/1_synth.v"
def = "$trial/6_final.def"
gds = "$trial/6_final.gds"

# The layout tool's database has a newer schema than sign-off's reader takes, so the start is the
# DEF that the final stage writes from the same database.
[frozen]
start = "$build/jfu_top/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on spare cells: every cell, fill included, keeps its master and place, and the top's pins and outline stay those of the base, so only wires and vias change"

[[mode]]
name = "func"
sdc = ["sdc/jfu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/jfu_top.shift.sdc"]

[[macro]]
name = "jfu_bank"
lef = "$build/jfu_top/bank/jfu_bank.lef"
lib = { slow = "$build/jfu_top/bank/jfu_bank_slow.lib", typical = "$build/jfu_top/bank/jfu_bank_typical.lib", fast = "$build/jfu_top/bank/jfu_bank_fast.lib" }
gds = "$bank/6_final.gds"
report = "$bank_signoff/report.json"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, "jfu_bank/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement through the partition chains, whose scan inputs the RTL ties low and which shift only with scan_en high"

# A checkerboard of VDD and VSS bumps 32.4 um apart, four points under each 16 um pad, as
# scripts/bump_sources.tcl writes them from the placed DEF.
[power]
sources.VDD = [["M9", 21.330, 17.760], ["M9", 21.330, 21.760], ["M9", 21.330, 25.760], ["M9", 21.330, 29.760], ["M9", 86.130, 17.760], ["M9", 86.130, 21.760], ["M9", 86.130, 25.760], ["M9", 86.130, 29.760], ["M9", 150.930, 17.760], ["M9", 150.930, 21.760], ["M9", 150.930, 25.760], ["M9", 150.930, 29.760], ["M9", 215.730, 17.760], ["M9", 215.730, 21.760], ["M9", 215.730, 25.760], ["M9", 215.730, 29.760], ["M9", 280.530, 17.760], ["M9", 280.530, 21.760], ["M9", 280.530, 25.760], ["M9", 280.530, 29.760], ["M9", 345.330, 17.760], ["M9", 345.330, 21.760], ["M9", 345.330, 25.760], ["M9", 345.330, 29.760], ["M9", 53.730, 50.160], ["M9", 53.730, 54.160], ["M9", 53.730, 58.160], ["M9", 53.730, 62.160], ["M9", 118.530, 50.160], ["M9", 118.530, 54.160], ["M9", 118.530, 58.160], ["M9", 118.530, 62.160], ["M9", 183.330, 50.160], ["M9", 183.330, 54.160], ["M9", 183.330, 58.160], ["M9", 183.330, 62.160], ["M9", 248.130, 50.160], ["M9", 248.130, 54.160], ["M9", 248.130, 58.160], ["M9", 248.130, 62.160], ["M9", 312.930, 50.160], ["M9", 312.930, 54.160], ["M9", 312.930, 58.160], ["M9", 312.930, 62.160], ["M9", 21.330, 82.560], ["M9", 21.330, 86.560], ["M9", 21.330, 90.560], ["M9", 21.330, 94.560], ["M9", 86.130, 82.560], ["M9", 86.130, 86.560], ["M9", 86.130, 90.560], ["M9", 86.130, 94.560], ["M9", 150.930, 82.560], ["M9", 150.930, 86.560], ["M9", 150.930, 90.560], ["M9", 150.930, 94.560], ["M9", 215.730, 82.560], ["M9", 215.730, 86.560], ["M9", 215.730, 90.560], ["M9", 215.730, 94.560], ["M9", 280.530, 82.560], ["M9", 280.530, 86.560], ["M9", 280.530, 90.560], ["M9", 280.530, 94.560], ["M9", 345.330, 82.560], ["M9", 345.330, 86.560], ["M9", 345.330, 90.560], ["M9", 345.330, 94.560], ["M9", 53.730, 114.960], ["M9", 53.730, 118.960], ["M9", 53.730, 122.960], ["M9", 53.730, 126.960], ["M9", 118.530, 114.960], ["M9", 118.530, 118.960], ["M9", 118.530, 122.960], ["M9", 118.530, 126.960], ["M9", 183.330, 114.960], ["M9", 183.330, 118.960], ["M9", 183.330, 122.960], ["M9", 183.330, 126.960], ["M9", 248.130, 114.960], ["M9", 248.130, 118.960], ["M9", 248.130, 122.960], ["M9", 248.130, 126.960], ["M9", 312.930, 114.960], ["M9", 312.930, 118.960], ["M9", 312.930, 122.960], ["M9", 312.930, 126.960], ["M9", 21.330, 147.360], ["M9", 21.330, 151.360], ["M9", 21.330, 155.360], ["M9", 21.330, 159.360], ["M9", 86.130, 147.360], ["M9", 86.130, 151.360], ["M9", 86.130, 155.360], ["M9", 86.130, 159.360], ["M9", 150.930, 147.360], ["M9", 150.930, 151.360], ["M9", 150.930, 155.360], ["M9", 150.930, 159.360], ["M9", 215.730, 147.360], ["M9", 215.730, 151.360], ["M9", 215.730, 155.360], ["M9", 215.730, 159.360], ["M9", 280.530, 147.360], ["M9", 280.530, 151.360], ["M9", 280.530, 155.360], ["M9", 280.530, 159.360], ["M9", 345.330, 147.360], ["M9", 345.330, 151.360], ["M9", 345.330, 155.360], ["M9", 345.330, 159.360], ["M9", 53.730, 179.760], ["M9", 53.730, 183.760], ["M9", 53.730, 187.760], ["M9", 53.730, 191.760], ["M9", 118.530, 179.760], ["M9", 118.530, 183.760], ["M9", 118.530, 187.760], ["M9", 118.530, 191.760], ["M9", 183.330, 179.760], ["M9", 183.330, 183.760], ["M9", 183.330, 187.760], ["M9", 183.330, 191.760], ["M9", 248.130, 179.760], ["M9", 248.130, 183.760], ["M9", 248.130, 187.760], ["M9", 248.130, 191.760], ["M9", 312.930, 179.760], ["M9", 312.930, 183.760], ["M9", 312.930, 187.760], ["M9", 312.930, 191.760], ["M9", 21.330, 212.160], ["M9", 21.330, 216.160], ["M9", 21.330, 220.160], ["M9", 21.330, 224.160], ["M9", 86.130, 212.160], ["M9", 86.130, 216.160], ["M9", 86.130, 220.160], ["M9", 86.130, 224.160], ["M9", 150.930, 212.160], ["M9", 150.930, 216.160], ["M9", 150.930, 220.160], ["M9", 150.930, 224.160], ["M9", 215.730, 212.160], ["M9", 215.730, 216.160], ["M9", 215.730, 220.160], ["M9", 215.730, 224.160], ["M9", 280.530, 212.160], ["M9", 280.530, 216.160], ["M9", 280.530, 220.160], ["M9", 280.530, 224.160], ["M9", 345.330, 212.160], ["M9", 345.330, 216.160], ["M9", 345.330, 220.160], ["M9", 345.330, 224.160]]
sources.VSS = [["M9", 56.430, 17.760], ["M9", 56.430, 21.760], ["M9", 56.430, 25.760], ["M9", 56.430, 29.760], ["M9", 121.230, 17.760], ["M9", 121.230, 21.760], ["M9", 121.230, 25.760], ["M9", 121.230, 29.760], ["M9", 186.030, 17.760], ["M9", 186.030, 21.760], ["M9", 186.030, 25.760], ["M9", 186.030, 29.760], ["M9", 250.830, 17.760], ["M9", 250.830, 21.760], ["M9", 250.830, 25.760], ["M9", 250.830, 29.760], ["M9", 315.630, 17.760], ["M9", 315.630, 21.760], ["M9", 315.630, 25.760], ["M9", 315.630, 29.760], ["M9", 24.030, 50.160], ["M9", 24.030, 54.160], ["M9", 24.030, 58.160], ["M9", 24.030, 62.160], ["M9", 88.830, 50.160], ["M9", 88.830, 54.160], ["M9", 88.830, 58.160], ["M9", 88.830, 62.160], ["M9", 153.630, 50.160], ["M9", 153.630, 54.160], ["M9", 153.630, 58.160], ["M9", 153.630, 62.160], ["M9", 218.430, 50.160], ["M9", 218.430, 54.160], ["M9", 218.430, 58.160], ["M9", 218.430, 62.160], ["M9", 283.230, 50.160], ["M9", 283.230, 54.160], ["M9", 283.230, 58.160], ["M9", 283.230, 62.160], ["M9", 348.030, 50.160], ["M9", 348.030, 54.160], ["M9", 348.030, 58.160], ["M9", 348.030, 62.160], ["M9", 56.430, 82.560], ["M9", 56.430, 86.560], ["M9", 56.430, 90.560], ["M9", 56.430, 94.560], ["M9", 121.230, 82.560], ["M9", 121.230, 86.560], ["M9", 121.230, 90.560], ["M9", 121.230, 94.560], ["M9", 186.030, 82.560], ["M9", 186.030, 86.560], ["M9", 186.030, 90.560], ["M9", 186.030, 94.560], ["M9", 250.830, 82.560], ["M9", 250.830, 86.560], ["M9", 250.830, 90.560], ["M9", 250.830, 94.560], ["M9", 315.630, 82.560], ["M9", 315.630, 86.560], ["M9", 315.630, 90.560], ["M9", 315.630, 94.560], ["M9", 24.030, 114.960], ["M9", 24.030, 118.960], ["M9", 24.030, 122.960], ["M9", 24.030, 126.960], ["M9", 88.830, 114.960], ["M9", 88.830, 118.960], ["M9", 88.830, 122.960], ["M9", 88.830, 126.960], ["M9", 153.630, 114.960], ["M9", 153.630, 118.960], ["M9", 153.630, 122.960], ["M9", 153.630, 126.960], ["M9", 218.430, 114.960], ["M9", 218.430, 118.960], ["M9", 218.430, 122.960], ["M9", 218.430, 126.960], ["M9", 283.230, 114.960], ["M9", 283.230, 118.960], ["M9", 283.230, 122.960], ["M9", 283.230, 126.960], ["M9", 348.030, 114.960], ["M9", 348.030, 118.960], ["M9", 348.030, 122.960], ["M9", 348.030, 126.960], ["M9", 56.430, 147.360], ["M9", 56.430, 151.360], ["M9", 56.430, 155.360], ["M9", 56.430, 159.360], ["M9", 121.230, 147.360], ["M9", 121.230, 151.360], ["M9", 121.230, 155.360], ["M9", 121.230, 159.360], ["M9", 186.030, 147.360], ["M9", 186.030, 151.360], ["M9", 186.030, 155.360], ["M9", 186.030, 159.360], ["M9", 250.830, 147.360], ["M9", 250.830, 151.360], ["M9", 250.830, 155.360], ["M9", 250.830, 159.360], ["M9", 315.630, 147.360], ["M9", 315.630, 151.360], ["M9", 315.630, 155.360], ["M9", 315.630, 159.360], ["M9", 24.030, 179.760], ["M9", 24.030, 183.760], ["M9", 24.030, 187.760], ["M9", 24.030, 191.760], ["M9", 88.830, 179.760], ["M9", 88.830, 183.760], ["M9", 88.830, 187.760], ["M9", 88.830, 191.760], ["M9", 153.630, 179.760], ["M9", 153.630, 183.760], ["M9", 153.630, 187.760], ["M9", 153.630, 191.760], ["M9", 218.430, 179.760], ["M9", 218.430, 183.760], ["M9", 218.430, 187.760], ["M9", 218.430, 191.760], ["M9", 283.230, 179.760], ["M9", 283.230, 183.760], ["M9", 283.230, 187.760], ["M9", 283.230, 191.760], ["M9", 348.030, 179.760], ["M9", 348.030, 183.760], ["M9", 348.030, 187.760], ["M9", 348.030, 191.760], ["M9", 56.430, 212.160], ["M9", 56.430, 216.160], ["M9", 56.430, 220.160], ["M9", 56.430, 224.160], ["M9", 121.230, 212.160], ["M9", 121.230, 216.160], ["M9", 121.230, 220.160], ["M9", 121.230, 224.160], ["M9", 186.030, 212.160], ["M9", 186.030, 216.160], ["M9", 186.030, 220.160], ["M9", 186.030, 224.160], ["M9", 250.830, 212.160], ["M9", 250.830, 216.160], ["M9", 250.830, 220.160], ["M9", 250.830, 224.160], ["M9", 315.630, 212.160], ["M9", 315.630, 216.160], ["M9", 315.630, 220.160], ["M9", 315.630, 224.160]]
