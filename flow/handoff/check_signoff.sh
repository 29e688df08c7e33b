#!/bin/bash
level=$1
report=$2
shift 2

if [ ! -f "$report" ]; then
  echo "HANDOFF FAIL: $level has no sign-off report $report"
  exit 1
fi
verdict=$(jq -r '.verdict // empty' "$report") || verdict=
if [ -z "$verdict" ]; then
  echo "HANDOFF FAIL: $report gives no verdict"
  exit 1
fi

# Each file must be one that the sign-off run read, by its checksum.
status=0
for file in "$@"; do
  sum=$(sha256sum < "$file" | cut -d' ' -f1)
  if jq -e --arg sum "$sum" '.inputs | to_entries | any(.value == $sum)' "$report" > /dev/null; then
    echo "HANDOFF $level $(basename "$file") is the file that sign-off read ($sum)"
  else
    echo "HANDOFF FAIL: $level $(basename "$file") is not among the files that $report read"
    status=1
  fi
done
echo "HANDOFF $level sign-off verdict $verdict ($report)"
exit $status
