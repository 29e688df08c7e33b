#!/usr/bin/env bash
set -uo pipefail
def=$1
work=$(dirname "$def")/check_negative
mkdir -p "$work"

run_check() {
  CHECK_LEVEL=jfu_bank CHECK_DEF=$1 CHECK_SETTINGS=$2 \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/$3.log" 2>&1
}

expect_failure() {
  local name=$1 text
  shift
  if [ "${status[$name]}" -eq 0 ]; then
    echo "NEGATIVE TEST FAILED: $name passed the check"
    exit 1
  fi
  for text in "$@"; do
    if ! grep -q "$text" "$work/$name.log"; then
      echo "NEGATIVE TEST FAILED: $name did not report '$text'"
      exit 1
    fi
  done
  echo "$name: refused as expected ($(grep -c '^FAIL' "$work/$name.log") faults)"
}

declare -A status

# SETTINGS
run_check "$def" tests/cases/jfu_bank_bad_settings.tcl settings
status[settings]=$?
expect_failure settings "settings route signals on M7"

# TURNED MACRO
# The first SRAM is turned a quarter round (W in DEF is R90).
sed '0,/fakeram_256x64 + \(FIXED\|PLACED\) ( \([0-9-]*\) \([0-9-]*\) ) F\?N ;/s//fakeram_256x64 + \1 ( \2 \3 ) W ;/' \
  "$def" > "$work/turned.def"
run_check "$work/turned.def" flow/jfu_bank/settings.tcl turned
status[turned]=$?
expect_failure turned "is turned R90"

# SPARES
# One spare loose at the die edge, and a spare flop under another name, which makes it a
# flop without scan.
sed -f tests/cases/floorplan_spares.sed "$def" > "$work/spares.def"
if [ "$(diff "$def" "$work/spares.def" | grep -c '^>')" -lt 2 ]; then
  echo "NEGATIVE TEST FAILED: $def holds no spare_g00_nand2_0 or spare_g00_flop_1 to change"
  exit 1
fi
run_check "$work/spares.def" flow/jfu_bank/settings.tcl spares
status[spares]=$?
expect_failure spares "spare_g00_nand2_0 is PLACED, not fixed" "spare_g00_nand2_0 stands in no row" \
  "extra_flop_1 is a flop without scan"

echo "NEGATIVE TESTS PASSED"
