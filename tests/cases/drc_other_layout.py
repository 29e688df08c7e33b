import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drc_other_layout.py OUT_FOLDER RUN_FOLDER LEVEL")
out, run, level = sys.argv[1:]

# A copy of the run's report whose GDS of the level has another hash, beside the run's windows.
with open(os.path.join(run, "report.json")) as handle:
    report = json.load(handle)
names = [path for path in report.get("inputs", {}) if path.endswith(f"{level}/6_final.gds")]
if len(names) != 1:
    sys.exit(f"{run}/report.json names {len(names)} GDS files of {level}")
report["inputs"][names[0]] = "0" * 64
os.makedirs(out)
with open(os.path.join(out, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)
os.symlink(os.path.abspath(os.path.join(run, "drc")), os.path.join(out, "drc"))
print(f"{out}: the windows of {run}, read from a GDS of {level} with another hash")
