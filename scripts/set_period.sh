#!/bin/bash
# Set the functional clock of both levels: period_ns (the benches) and target_ns (the
# constraints, through sdc/jfu_clock.sdc) of the first clock, in design.json and in
# designs/jfu_bank.json. Usage: scripts/set_period.sh NS
set -euo pipefail
ns=${1:?usage: scripts/set_period.sh NS}
[[ $ns =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "set_period: $ns is not a period in ns"; exit 1; }
for file in design.json designs/jfu_bank.json; do
  jq --indent 2 --argjson ns "$ns" '.clocks[0].period_ns = $ns | .clocks[0].target_ns = $ns' "$file" > "$file.new"
  mv "$file.new" "$file"
done
echo "period $ns ns in design.json and designs/jfu_bank.json"
