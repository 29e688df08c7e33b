include = "signoff/jfu_top.limits.toml"
design = "design.json"

[files]
synth = "build/jfu_top/1_synth.v"
def = "build/jfu_top/3_2_detail_place.def"

[[mode]]
name = "func"
sdc = ["sdc/jfu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/jfu_top.shift.sdc"]

[[macro]]
name = "jfu_bank"
lef = "build/jfu_top/bank/jfu_bank.lef"
lib = { slow = "build/jfu_top/bank/jfu_bank_slow.lib", typical = "build/jfu_top/bank/jfu_bank_typical.lib", fast = "build/jfu_top/bank/jfu_bank_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, through the partition chains"

# A checkerboard of VDD and VSS bumps 32.4 um apart, four points under each 16 um pad, as
# scripts/bump_sources.tcl writes them from the placed DEF.
[power]
sources.VDD = [["M9", 19.980, 3.990], ["M9", 19.980, 7.990], ["M9", 19.980, 11.990], ["M9", 19.980, 15.990], ["M9", 84.780, 3.990], ["M9", 84.780, 7.990], ["M9", 84.780, 11.990], ["M9", 84.780, 15.990], ["M9", 149.580, 3.990], ["M9", 149.580, 7.990], ["M9", 149.580, 11.990], ["M9", 149.580, 15.990], ["M9", 214.380, 3.990], ["M9", 214.380, 7.990], ["M9", 214.380, 11.990], ["M9", 214.380, 15.990], ["M9", 279.180, 3.990], ["M9", 279.180, 7.990], ["M9", 279.180, 11.990], ["M9", 279.180, 15.990], ["M9", 343.980, 3.990], ["M9", 343.980, 7.990], ["M9", 343.980, 11.990], ["M9", 343.980, 15.990], ["M9", 52.380, 36.390], ["M9", 52.380, 40.390], ["M9", 52.380, 44.390], ["M9", 52.380, 48.390], ["M9", 117.180, 36.390], ["M9", 117.180, 40.390], ["M9", 117.180, 44.390], ["M9", 117.180, 48.390], ["M9", 181.980, 36.390], ["M9", 181.980, 40.390], ["M9", 181.980, 44.390], ["M9", 181.980, 48.390], ["M9", 246.780, 36.390], ["M9", 246.780, 40.390], ["M9", 246.780, 44.390], ["M9", 246.780, 48.390], ["M9", 311.580, 36.390], ["M9", 311.580, 40.390], ["M9", 311.580, 44.390], ["M9", 311.580, 48.390], ["M9", 19.980, 68.790], ["M9", 19.980, 72.790], ["M9", 19.980, 76.790], ["M9", 19.980, 80.790], ["M9", 84.780, 68.790], ["M9", 84.780, 72.790], ["M9", 84.780, 76.790], ["M9", 84.780, 80.790], ["M9", 149.580, 68.790], ["M9", 149.580, 72.790], ["M9", 149.580, 76.790], ["M9", 149.580, 80.790], ["M9", 214.380, 68.790], ["M9", 214.380, 72.790], ["M9", 214.380, 76.790], ["M9", 214.380, 80.790], ["M9", 279.180, 68.790], ["M9", 279.180, 72.790], ["M9", 279.180, 76.790], ["M9", 279.180, 80.790], ["M9", 343.980, 68.790], ["M9", 343.980, 72.790], ["M9", 343.980, 76.790], ["M9", 343.980, 80.790], ["M9", 52.380, 101.190], ["M9", 52.380, 105.190], ["M9", 52.380, 109.190], ["M9", 52.380, 113.190], ["M9", 117.180, 101.190], ["M9", 117.180, 105.190], ["M9", 117.180, 109.190], ["M9", 117.180, 113.190], ["M9", 181.980, 101.190], ["M9", 181.980, 105.190], ["M9", 181.980, 109.190], ["M9", 181.980, 113.190], ["M9", 246.780, 101.190], ["M9", 246.780, 105.190], ["M9", 246.780, 109.190], ["M9", 246.780, 113.190], ["M9", 311.580, 101.190], ["M9", 311.580, 105.190], ["M9", 311.580, 109.190], ["M9", 311.580, 113.190], ["M9", 19.980, 133.590], ["M9", 19.980, 137.590], ["M9", 19.980, 141.590], ["M9", 19.980, 145.590], ["M9", 84.780, 133.590], ["M9", 84.780, 137.590], ["M9", 84.780, 141.590], ["M9", 84.780, 145.590], ["M9", 149.580, 133.590], ["M9", 149.580, 137.590], ["M9", 149.580, 141.590], ["M9", 149.580, 145.590], ["M9", 214.380, 133.590], ["M9", 214.380, 137.590], ["M9", 214.380, 141.590], ["M9", 214.380, 145.590], ["M9", 279.180, 133.590], ["M9", 279.180, 137.590], ["M9", 279.180, 141.590], ["M9", 279.180, 145.590], ["M9", 343.980, 133.590], ["M9", 343.980, 137.590], ["M9", 343.980, 141.590], ["M9", 343.980, 145.590], ["M9", 52.380, 165.990], ["M9", 52.380, 169.990], ["M9", 52.380, 173.990], ["M9", 52.380, 177.990], ["M9", 117.180, 165.990], ["M9", 117.180, 169.990], ["M9", 117.180, 173.990], ["M9", 117.180, 177.990], ["M9", 181.980, 165.990], ["M9", 181.980, 169.990], ["M9", 181.980, 173.990], ["M9", 181.980, 177.990], ["M9", 246.780, 165.990], ["M9", 246.780, 169.990], ["M9", 246.780, 173.990], ["M9", 246.780, 177.990], ["M9", 311.580, 165.990], ["M9", 311.580, 169.990], ["M9", 311.580, 173.990], ["M9", 311.580, 177.990], ["M9", 19.980, 198.390], ["M9", 19.980, 202.390], ["M9", 19.980, 206.390], ["M9", 19.980, 210.390], ["M9", 84.780, 198.390], ["M9", 84.780, 202.390], ["M9", 84.780, 206.390], ["M9", 84.780, 210.390], ["M9", 149.580, 198.390], ["M9", 149.580, 202.390], ["M9", 149.580, 206.390], ["M9", 149.580, 210.390], ["M9", 214.380, 198.390], ["M9", 214.380, 202.390], ["M9", 214.380, 206.390], ["M9", 214.380, 210.390], ["M9", 279.180, 198.390], ["M9", 279.180, 202.390], ["M9", 279.180, 206.390], ["M9", 279.180, 210.390], ["M9", 343.980, 198.390], ["M9", 343.980, 202.390], ["M9", 343.980, 206.390], ["M9", 343.980, 210.390], ["M9", 52.380, 230.790], ["M9", 52.380, 234.790], ["M9", 52.380, 238.790], ["M9", 52.380, 242.790], ["M9", 117.180, 230.790], ["M9", 117.180, 234.790], ["M9", 117.180, 238.790], ["M9", 117.180, 242.790], ["M9", 181.980, 230.790], ["M9", 181.980, 234.790], ["M9", 181.980, 238.790], ["M9", 181.980, 242.790], ["M9", 246.780, 230.790], ["M9", 246.780, 234.790], ["M9", 246.780, 238.790], ["M9", 246.780, 242.790], ["M9", 311.580, 230.790], ["M9", 311.580, 234.790], ["M9", 311.580, 238.790], ["M9", 311.580, 242.790]]
sources.VSS = [["M9", 57.780, 3.990], ["M9", 57.780, 7.990], ["M9", 57.780, 11.990], ["M9", 57.780, 15.990], ["M9", 122.580, 3.990], ["M9", 122.580, 7.990], ["M9", 122.580, 11.990], ["M9", 122.580, 15.990], ["M9", 187.380, 3.990], ["M9", 187.380, 7.990], ["M9", 187.380, 11.990], ["M9", 187.380, 15.990], ["M9", 252.180, 3.990], ["M9", 252.180, 7.990], ["M9", 252.180, 11.990], ["M9", 252.180, 15.990], ["M9", 316.980, 3.990], ["M9", 316.980, 7.990], ["M9", 316.980, 11.990], ["M9", 316.980, 15.990], ["M9", 25.380, 36.390], ["M9", 25.380, 40.390], ["M9", 25.380, 44.390], ["M9", 25.380, 48.390], ["M9", 90.180, 36.390], ["M9", 90.180, 40.390], ["M9", 90.180, 44.390], ["M9", 90.180, 48.390], ["M9", 154.980, 36.390], ["M9", 154.980, 40.390], ["M9", 154.980, 44.390], ["M9", 154.980, 48.390], ["M9", 219.780, 36.390], ["M9", 219.780, 40.390], ["M9", 219.780, 44.390], ["M9", 219.780, 48.390], ["M9", 284.580, 36.390], ["M9", 284.580, 40.390], ["M9", 284.580, 44.390], ["M9", 284.580, 48.390], ["M9", 349.380, 36.390], ["M9", 349.380, 40.390], ["M9", 349.380, 44.390], ["M9", 349.380, 48.390], ["M9", 57.780, 68.790], ["M9", 57.780, 72.790], ["M9", 57.780, 76.790], ["M9", 57.780, 80.790], ["M9", 122.580, 68.790], ["M9", 122.580, 72.790], ["M9", 122.580, 76.790], ["M9", 122.580, 80.790], ["M9", 187.380, 68.790], ["M9", 187.380, 72.790], ["M9", 187.380, 76.790], ["M9", 187.380, 80.790], ["M9", 252.180, 68.790], ["M9", 252.180, 72.790], ["M9", 252.180, 76.790], ["M9", 252.180, 80.790], ["M9", 316.980, 68.790], ["M9", 316.980, 72.790], ["M9", 316.980, 76.790], ["M9", 316.980, 80.790], ["M9", 25.380, 101.190], ["M9", 25.380, 105.190], ["M9", 25.380, 109.190], ["M9", 25.380, 113.190], ["M9", 90.180, 101.190], ["M9", 90.180, 105.190], ["M9", 90.180, 109.190], ["M9", 90.180, 113.190], ["M9", 154.980, 101.190], ["M9", 154.980, 105.190], ["M9", 154.980, 109.190], ["M9", 154.980, 113.190], ["M9", 219.780, 101.190], ["M9", 219.780, 105.190], ["M9", 219.780, 109.190], ["M9", 219.780, 113.190], ["M9", 284.580, 101.190], ["M9", 284.580, 105.190], ["M9", 284.580, 109.190], ["M9", 284.580, 113.190], ["M9", 349.380, 101.190], ["M9", 349.380, 105.190], ["M9", 349.380, 109.190], ["M9", 349.380, 113.190], ["M9", 57.780, 133.590], ["M9", 57.780, 137.590], ["M9", 57.780, 141.590], ["M9", 57.780, 145.590], ["M9", 122.580, 133.590], ["M9", 122.580, 137.590], ["M9", 122.580, 141.590], ["M9", 122.580, 145.590], ["M9", 187.380, 133.590], ["M9", 187.380, 137.590], ["M9", 187.380, 141.590], ["M9", 187.380, 145.590], ["M9", 252.180, 133.590], ["M9", 252.180, 137.590], ["M9", 252.180, 141.590], ["M9", 252.180, 145.590], ["M9", 316.980, 133.590], ["M9", 316.980, 137.590], ["M9", 316.980, 141.590], ["M9", 316.980, 145.590], ["M9", 25.380, 165.990], ["M9", 25.380, 169.990], ["M9", 25.380, 173.990], ["M9", 25.380, 177.990], ["M9", 90.180, 165.990], ["M9", 90.180, 169.990], ["M9", 90.180, 173.990], ["M9", 90.180, 177.990], ["M9", 154.980, 165.990], ["M9", 154.980, 169.990], ["M9", 154.980, 173.990], ["M9", 154.980, 177.990], ["M9", 219.780, 165.990], ["M9", 219.780, 169.990], ["M9", 219.780, 173.990], ["M9", 219.780, 177.990], ["M9", 284.580, 165.990], ["M9", 284.580, 169.990], ["M9", 284.580, 173.990], ["M9", 284.580, 177.990], ["M9", 349.380, 165.990], ["M9", 349.380, 169.990], ["M9", 349.380, 173.990], ["M9", 349.380, 177.990], ["M9", 57.780, 198.390], ["M9", 57.780, 202.390], ["M9", 57.780, 206.390], ["M9", 57.780, 210.390], ["M9", 122.580, 198.390], ["M9", 122.580, 202.390], ["M9", 122.580, 206.390], ["M9", 122.580, 210.390], ["M9", 187.380, 198.390], ["M9", 187.380, 202.390], ["M9", 187.380, 206.390], ["M9", 187.380, 210.390], ["M9", 252.180, 198.390], ["M9", 252.180, 202.390], ["M9", 252.180, 206.390], ["M9", 252.180, 210.390], ["M9", 316.980, 198.390], ["M9", 316.980, 202.390], ["M9", 316.980, 206.390], ["M9", 316.980, 210.390], ["M9", 25.380, 230.790], ["M9", 25.380, 234.790], ["M9", 25.380, 238.790], ["M9", 25.380, 242.790], ["M9", 90.180, 230.790], ["M9", 90.180, 234.790], ["M9", 90.180, 238.790], ["M9", 90.180, 242.790], ["M9", 154.980, 230.790], ["M9", 154.980, 234.790], ["M9", 154.980, 238.790], ["M9", 154.980, 242.790], ["M9", 219.780, 230.790], ["M9", 219.780, 234.790], ["M9", 219.780, 238.790], ["M9", 219.780, 242.790], ["M9", 284.580, 230.790], ["M9", 284.580, 234.790], ["M9", 284.580, 238.790], ["M9", 284.580, 242.790], ["M9", 349.380, 230.790], ["M9", 349.380, 234.790], ["M9", 349.380, 238.790], ["M9", 349.380, 242.790]]
