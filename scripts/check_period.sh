#!/bin/bash
# The functional clock has one value: period_ns and target_ns of the first clock are equal in
# each file, and equal between the top's and the partition's files.
# Usage: scripts/check_period.sh TOP_JSON PARTITION_JSON
set -uo pipefail
top=${1:?usage}; part=${2:?usage}
for file in "$top" "$part"; do
  [ -f "$file" ] || { echo "PERIOD FAIL: no file $file"; exit 1; }
done
read_clock() { jq -r '.clocks[0] | "\(.period_ns) \(.target_ns)"' "$1"; }
top_clock=$(read_clock "$top") || { echo "PERIOD FAIL: $top does not parse"; exit 1; }
part_clock=$(read_clock "$part") || { echo "PERIOD FAIL: $part does not parse"; exit 1; }
set -- $top_clock
if [ "$1" != "$2" ] || [ "$1" = null ]; then
  echo "PERIOD FAIL: $top gives period_ns $1 and target_ns $2"; exit 1
fi
if [ "$top_clock" != "$part_clock" ]; then
  echo "PERIOD FAIL: $top gives '$top_clock' and $part gives '$part_clock' (period_ns target_ns)"; exit 1
fi
echo "PERIOD PASS: $1 ns in $top and $part"
