#!/usr/bin/env bash
set -uo pipefail
# STEPS
# The sign-off checks of the RTL run beside the partition flow; each step keeps its own log.
mkdir -p build/ci
passed=0
failed=0

run_step() {
  local name=$1
  shift
  if "$@" > build/ci/$name.log 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    tail -40 build/ci/$name.log
    failed=$((failed + 1))
  fi
}

make ci-function-top > build/ci/function_top.log 2>&1 &
top_job=$!
make ci-function-bank > build/ci/function_bank.log 2>&1 &
bank_job=$!

run_step flow_bank make ci-bank
run_step early_top make ci-top
run_step bench_starts make bench-starts bench-starts-negative bank-bench-starts bench-backlog-negative
run_step bank_contract make bank-contract-negative
run_step period make check-period check-period-negative

for job in "$top_job:function_top" "$bank_job:function_bank"; do
  if wait "${job%%:*}"; then
    echo "PASS ${job#*:}"
    passed=$((passed + 1))
  else
    echo "FAIL ${job#*:}"
    tail -40 build/ci/${job#*:}.log
    failed=$((failed + 1))
  fi
done

grep -h -E "^(PASS|FAIL|N/A) |^SIGNOFF" build/ci/function_top.log build/ci/function_bank.log || true
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
