include = "signoff/jfu_top.limits.toml"
design = "design.json"

# The build folder can be moved with -D build=FOLDER. The partition comes from its own final
# folder and sign-off run, which -D bank=FOLDER and -D bank_signoff=FOLDER can move.
[vars]
build = "build"
bank = "build/jfu_bank"
bank_signoff = "build/signoff/jfu_bank"

[files]
synth = "$build/jfu_top/1_synth.v"
def = "$build/jfu_top/6_final.def"
gds = "$build/jfu_top/6_final.gds"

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
sources.VDD = [["M9", 10.530, 3.990], ["M9", 10.530, 7.990], ["M9", 10.530, 11.990], ["M9", 10.530, 15.990], ["M9", 75.330, 3.990], ["M9", 75.330, 7.990], ["M9", 75.330, 11.990], ["M9", 75.330, 15.990], ["M9", 140.130, 3.990], ["M9", 140.130, 7.990], ["M9", 140.130, 11.990], ["M9", 140.130, 15.990], ["M9", 204.930, 3.990], ["M9", 204.930, 7.990], ["M9", 204.930, 11.990], ["M9", 204.930, 15.990], ["M9", 269.730, 3.990], ["M9", 269.730, 7.990], ["M9", 269.730, 11.990], ["M9", 269.730, 15.990], ["M9", 334.530, 3.990], ["M9", 334.530, 7.990], ["M9", 334.530, 11.990], ["M9", 334.530, 15.990], ["M9", 42.930, 36.390], ["M9", 42.930, 40.390], ["M9", 42.930, 44.390], ["M9", 42.930, 48.390], ["M9", 107.730, 36.390], ["M9", 107.730, 40.390], ["M9", 107.730, 44.390], ["M9", 107.730, 48.390], ["M9", 172.530, 36.390], ["M9", 172.530, 40.390], ["M9", 172.530, 44.390], ["M9", 172.530, 48.390], ["M9", 237.330, 36.390], ["M9", 237.330, 40.390], ["M9", 237.330, 44.390], ["M9", 237.330, 48.390], ["M9", 302.130, 36.390], ["M9", 302.130, 40.390], ["M9", 302.130, 44.390], ["M9", 302.130, 48.390], ["M9", 366.930, 36.390], ["M9", 366.930, 40.390], ["M9", 366.930, 44.390], ["M9", 366.930, 48.390], ["M9", 10.530, 68.790], ["M9", 10.530, 72.790], ["M9", 10.530, 76.790], ["M9", 10.530, 80.790], ["M9", 75.330, 68.790], ["M9", 75.330, 72.790], ["M9", 75.330, 76.790], ["M9", 75.330, 80.790], ["M9", 140.130, 68.790], ["M9", 140.130, 72.790], ["M9", 140.130, 76.790], ["M9", 140.130, 80.790], ["M9", 204.930, 68.790], ["M9", 204.930, 72.790], ["M9", 204.930, 76.790], ["M9", 204.930, 80.790], ["M9", 269.730, 68.790], ["M9", 269.730, 72.790], ["M9", 269.730, 76.790], ["M9", 269.730, 80.790], ["M9", 334.530, 68.790], ["M9", 334.530, 72.790], ["M9", 334.530, 76.790], ["M9", 334.530, 80.790], ["M9", 42.930, 101.190], ["M9", 42.930, 105.190], ["M9", 42.930, 109.190], ["M9", 42.930, 113.190], ["M9", 107.730, 101.190], ["M9", 107.730, 105.190], ["M9", 107.730, 109.190], ["M9", 107.730, 113.190], ["M9", 172.530, 101.190], ["M9", 172.530, 105.190], ["M9", 172.530, 109.190], ["M9", 172.530, 113.190], ["M9", 237.330, 101.190], ["M9", 237.330, 105.190], ["M9", 237.330, 109.190], ["M9", 237.330, 113.190], ["M9", 302.130, 101.190], ["M9", 302.130, 105.190], ["M9", 302.130, 109.190], ["M9", 302.130, 113.190], ["M9", 366.930, 101.190], ["M9", 366.930, 105.190], ["M9", 366.930, 109.190], ["M9", 366.930, 113.190], ["M9", 10.530, 133.590], ["M9", 10.530, 137.590], ["M9", 10.530, 141.590], ["M9", 10.530, 145.590], ["M9", 75.330, 133.590], ["M9", 75.330, 137.590], ["M9", 75.330, 141.590], ["M9", 75.330, 145.590], ["M9", 140.130, 133.590], ["M9", 140.130, 137.590], ["M9", 140.130, 141.590], ["M9", 140.130, 145.590], ["M9", 204.930, 133.590], ["M9", 204.930, 137.590], ["M9", 204.930, 141.590], ["M9", 204.930, 145.590], ["M9", 269.730, 133.590], ["M9", 269.730, 137.590], ["M9", 269.730, 141.590], ["M9", 269.730, 145.590], ["M9", 334.530, 133.590], ["M9", 334.530, 137.590], ["M9", 334.530, 141.590], ["M9", 334.530, 145.590], ["M9", 42.930, 165.990], ["M9", 42.930, 169.990], ["M9", 42.930, 173.990], ["M9", 42.930, 177.990], ["M9", 107.730, 165.990], ["M9", 107.730, 169.990], ["M9", 107.730, 173.990], ["M9", 107.730, 177.990], ["M9", 172.530, 165.990], ["M9", 172.530, 169.990], ["M9", 172.530, 173.990], ["M9", 172.530, 177.990], ["M9", 237.330, 165.990], ["M9", 237.330, 169.990], ["M9", 237.330, 173.990], ["M9", 237.330, 177.990], ["M9", 302.130, 165.990], ["M9", 302.130, 169.990], ["M9", 302.130, 173.990], ["M9", 302.130, 177.990], ["M9", 366.930, 165.990], ["M9", 366.930, 169.990], ["M9", 366.930, 173.990], ["M9", 366.930, 177.990], ["M9", 10.530, 198.390], ["M9", 10.530, 202.390], ["M9", 10.530, 206.390], ["M9", 10.530, 210.390], ["M9", 75.330, 198.390], ["M9", 75.330, 202.390], ["M9", 75.330, 206.390], ["M9", 75.330, 210.390], ["M9", 140.130, 198.390], ["M9", 140.130, 202.390], ["M9", 140.130, 206.390], ["M9", 140.130, 210.390], ["M9", 204.930, 198.390], ["M9", 204.930, 202.390], ["M9", 204.930, 206.390], ["M9", 204.930, 210.390], ["M9", 269.730, 198.390], ["M9", 269.730, 202.390], ["M9", 269.730, 206.390], ["M9", 269.730, 210.390], ["M9", 334.530, 198.390], ["M9", 334.530, 202.390], ["M9", 334.530, 206.390], ["M9", 334.530, 210.390], ["M9", 42.930, 230.790], ["M9", 42.930, 234.790], ["M9", 42.930, 238.790], ["M9", 42.930, 242.790], ["M9", 107.730, 230.790], ["M9", 107.730, 234.790], ["M9", 107.730, 238.790], ["M9", 107.730, 242.790], ["M9", 172.530, 230.790], ["M9", 172.530, 234.790], ["M9", 172.530, 238.790], ["M9", 172.530, 242.790], ["M9", 237.330, 230.790], ["M9", 237.330, 234.790], ["M9", 237.330, 238.790], ["M9", 237.330, 242.790], ["M9", 302.130, 230.790], ["M9", 302.130, 234.790], ["M9", 302.130, 238.790], ["M9", 302.130, 242.790], ["M9", 366.930, 230.790], ["M9", 366.930, 234.790], ["M9", 366.930, 238.790], ["M9", 366.930, 242.790]]
sources.VSS = [["M9", 45.630, 3.990], ["M9", 45.630, 7.990], ["M9", 45.630, 11.990], ["M9", 45.630, 15.990], ["M9", 110.430, 3.990], ["M9", 110.430, 7.990], ["M9", 110.430, 11.990], ["M9", 110.430, 15.990], ["M9", 175.230, 3.990], ["M9", 175.230, 7.990], ["M9", 175.230, 11.990], ["M9", 175.230, 15.990], ["M9", 240.030, 3.990], ["M9", 240.030, 7.990], ["M9", 240.030, 11.990], ["M9", 240.030, 15.990], ["M9", 304.830, 3.990], ["M9", 304.830, 7.990], ["M9", 304.830, 11.990], ["M9", 304.830, 15.990], ["M9", 369.630, 3.990], ["M9", 369.630, 7.990], ["M9", 369.630, 11.990], ["M9", 369.630, 15.990], ["M9", 13.230, 36.390], ["M9", 13.230, 40.390], ["M9", 13.230, 44.390], ["M9", 13.230, 48.390], ["M9", 78.030, 36.390], ["M9", 78.030, 40.390], ["M9", 78.030, 44.390], ["M9", 78.030, 48.390], ["M9", 142.830, 36.390], ["M9", 142.830, 40.390], ["M9", 142.830, 44.390], ["M9", 142.830, 48.390], ["M9", 207.630, 36.390], ["M9", 207.630, 40.390], ["M9", 207.630, 44.390], ["M9", 207.630, 48.390], ["M9", 272.430, 36.390], ["M9", 272.430, 40.390], ["M9", 272.430, 44.390], ["M9", 272.430, 48.390], ["M9", 337.230, 36.390], ["M9", 337.230, 40.390], ["M9", 337.230, 44.390], ["M9", 337.230, 48.390], ["M9", 45.630, 68.790], ["M9", 45.630, 72.790], ["M9", 45.630, 76.790], ["M9", 45.630, 80.790], ["M9", 110.430, 68.790], ["M9", 110.430, 72.790], ["M9", 110.430, 76.790], ["M9", 110.430, 80.790], ["M9", 175.230, 68.790], ["M9", 175.230, 72.790], ["M9", 175.230, 76.790], ["M9", 175.230, 80.790], ["M9", 240.030, 68.790], ["M9", 240.030, 72.790], ["M9", 240.030, 76.790], ["M9", 240.030, 80.790], ["M9", 304.830, 68.790], ["M9", 304.830, 72.790], ["M9", 304.830, 76.790], ["M9", 304.830, 80.790], ["M9", 369.630, 68.790], ["M9", 369.630, 72.790], ["M9", 369.630, 76.790], ["M9", 369.630, 80.790], ["M9", 13.230, 101.190], ["M9", 13.230, 105.190], ["M9", 13.230, 109.190], ["M9", 13.230, 113.190], ["M9", 78.030, 101.190], ["M9", 78.030, 105.190], ["M9", 78.030, 109.190], ["M9", 78.030, 113.190], ["M9", 142.830, 101.190], ["M9", 142.830, 105.190], ["M9", 142.830, 109.190], ["M9", 142.830, 113.190], ["M9", 207.630, 101.190], ["M9", 207.630, 105.190], ["M9", 207.630, 109.190], ["M9", 207.630, 113.190], ["M9", 272.430, 101.190], ["M9", 272.430, 105.190], ["M9", 272.430, 109.190], ["M9", 272.430, 113.190], ["M9", 337.230, 101.190], ["M9", 337.230, 105.190], ["M9", 337.230, 109.190], ["M9", 337.230, 113.190], ["M9", 45.630, 133.590], ["M9", 45.630, 137.590], ["M9", 45.630, 141.590], ["M9", 45.630, 145.590], ["M9", 110.430, 133.590], ["M9", 110.430, 137.590], ["M9", 110.430, 141.590], ["M9", 110.430, 145.590], ["M9", 175.230, 133.590], ["M9", 175.230, 137.590], ["M9", 175.230, 141.590], ["M9", 175.230, 145.590], ["M9", 240.030, 133.590], ["M9", 240.030, 137.590], ["M9", 240.030, 141.590], ["M9", 240.030, 145.590], ["M9", 304.830, 133.590], ["M9", 304.830, 137.590], ["M9", 304.830, 141.590], ["M9", 304.830, 145.590], ["M9", 369.630, 133.590], ["M9", 369.630, 137.590], ["M9", 369.630, 141.590], ["M9", 369.630, 145.590], ["M9", 13.230, 165.990], ["M9", 13.230, 169.990], ["M9", 13.230, 173.990], ["M9", 13.230, 177.990], ["M9", 78.030, 165.990], ["M9", 78.030, 169.990], ["M9", 78.030, 173.990], ["M9", 78.030, 177.990], ["M9", 142.830, 165.990], ["M9", 142.830, 169.990], ["M9", 142.830, 173.990], ["M9", 142.830, 177.990], ["M9", 207.630, 165.990], ["M9", 207.630, 169.990], ["M9", 207.630, 173.990], ["M9", 207.630, 177.990], ["M9", 272.430, 165.990], ["M9", 272.430, 169.990], ["M9", 272.430, 173.990], ["M9", 272.430, 177.990], ["M9", 337.230, 165.990], ["M9", 337.230, 169.990], ["M9", 337.230, 173.990], ["M9", 337.230, 177.990], ["M9", 45.630, 198.390], ["M9", 45.630, 202.390], ["M9", 45.630, 206.390], ["M9", 45.630, 210.390], ["M9", 110.430, 198.390], ["M9", 110.430, 202.390], ["M9", 110.430, 206.390], ["M9", 110.430, 210.390], ["M9", 175.230, 198.390], ["M9", 175.230, 202.390], ["M9", 175.230, 206.390], ["M9", 175.230, 210.390], ["M9", 240.030, 198.390], ["M9", 240.030, 202.390], ["M9", 240.030, 206.390], ["M9", 240.030, 210.390], ["M9", 304.830, 198.390], ["M9", 304.830, 202.390], ["M9", 304.830, 206.390], ["M9", 304.830, 210.390], ["M9", 369.630, 198.390], ["M9", 369.630, 202.390], ["M9", 369.630, 206.390], ["M9", 369.630, 210.390], ["M9", 13.230, 230.790], ["M9", 13.230, 234.790], ["M9", 13.230, 238.790], ["M9", 13.230, 242.790], ["M9", 78.030, 230.790], ["M9", 78.030, 234.790], ["M9", 78.030, 238.790], ["M9", 78.030, 242.790], ["M9", 142.830, 230.790], ["M9", 142.830, 234.790], ["M9", 142.830, 238.790], ["M9", 142.830, 242.790], ["M9", 207.630, 230.790], ["M9", 207.630, 234.790], ["M9", 207.630, 238.790], ["M9", 207.630, 242.790], ["M9", 272.430, 230.790], ["M9", 272.430, 234.790], ["M9", 272.430, 238.790], ["M9", 272.430, 242.790], ["M9", 337.230, 230.790], ["M9", 337.230, 234.790], ["M9", 337.230, 238.790], ["M9", 337.230, 242.790]]
