#!/usr/bin/env bash
set -u
source "$(dirname "${BASH_SOURCE[0]}")/common.sh"

OUT=${OUT:-$ROOT/build/sim/two_pass}
mkdir -p "$OUT"
write_file_list "$OUT/files.f" || exit 1

SIZES=("$@")
if [[ ${#SIZES[@]} -eq 0 ]]; then
  SIZES=(4 6)
fi
# BASE_TESTS set, even empty, replaces the bench's usual list, so that a few directed tests can run alone.
TESTS=(${BASE_TESTS-schedule inject errors random registers resets workload meet core_reset axi_reset both_resets} ${EXTRA_TESTS:-})

# The bench is told the tile count by +tiles and checks it against the ID register.
passed=0
failed=0
for tiles in "${SIZES[@]}"; do
  for test in "${TESTS[@]}"; do
    log=$OUT/tiles${tiles}_$test.log
    if run_bench "$log" -f "$OUT/files.f" "$ROOT/tools/sim/vxu_tiles.sv" -DVXU_TILES="$tiles" -I "${BENCH_INCLUDE:-$ROOT/tb}" \
        --top vxu_tb --top vxu_tiles --seed 1 "+test=$test" +seed=11 "+tiles=$tiles"; then
      echo "PASS TILES=$tiles $test"
      passed=$((passed + 1))
    else
      echo "FAIL TILES=$tiles $test (log $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
