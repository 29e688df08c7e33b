#!/usr/bin/env bash
set -euo pipefail
top=$1
sources=$2
netlist=$3
build=$4
libs=$5
removed=$6
held=$7

# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$build")/equiv
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
remove_words=()
for port in $removed; do
  remove_words+=(--remove-port "$port")
done
lib_words=()
for lib in $libs; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${remove_words[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST
# Scan outputs exist only in the layout; they leave the port list and stay as wires.
python3 - "$netlist" "$work/in/net.v" $removed <<'EOF'
import re, sys
source, target, removed = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
head, body = text.split(");", 1)
ports = [p.strip() for p in head[head.index("(") + 1:].split(",")]
kept = [p for p in ports if p not in removed]
head = head[:head.index("(") + 1] + ",\n    ".join(kept)
for port in removed:
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
    if not count:
        sys.exit("no output %s in %s" % (port, source))
open(target, "w").write(head + ");" + body)
EOF
cp -r "$(dirname "$netlist")/synth_stages" "$work/in/stages"

# JOB
held_map=""
for pair in $held; do
  held_map+="${held_map:+, }${pair%%=*}: ${pair#*=}"
done
liberty=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {$held_map}
ignored_cells: [TAPCELL_ASAP7_75t_L]
hints: ['in/stages']
budget_wall_s: 1200
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "EQUIVALENCE FAILED (exit $status)"
  exit 1
fi
echo "EQUIVALENCE PASSED"
