#!/usr/bin/env bash
set -u
source "$(dirname "${BASH_SOURCE[0]}")/common.sh"

OUT=${OUT:-$ROOT/build/sim/four_state}
mkdir -p "$OUT"
write_file_list "$OUT/files.f" || exit 1

# Registers start unknown. The bench fails on an unknown control output at any
# sample after both resets have run, and compares results with !==.
passed=0
failed=0
for test in registers schedule; do
  log=$OUT/$test.log
  if run_bench "$log" -f "$OUT/files.f" -I "${BENCH_INCLUDE:-$ROOT/tb}" --top vxu_tb --seed 1 "+test=$test" +seed=21 \
      ${BENCH_PLUSARGS:-}; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test (log $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
