#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

MAKE="${MAKE:-make}"
export FLOW_THREADS="${FLOW_THREADS:-6}"
CI_MUTANTS="${CI_MUTANTS:-1}"
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failed_steps=()
start=$SECONDS

report() {
  local verdict=$1 name=$2 seconds=$3 detail=$4
  printf '%-4s  %-16s %5d s  %s\n' "$verdict" "$name" "$seconds" "$detail"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

# $1 is the step's name, the rest its command. A step passes on exit 0 alone.
step() {
  local name=$1
  shift
  local begin=$SECONDS
  "$@" > "$LOGS/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    report PASS "$name" $((SECONDS - begin)) "$(tail -n 1 "$LOGS/$name.log" | cut -c1-100)"
  else
    report FAIL "$name" $((SECONDS - begin)) "exit $status, see $LOGS/$name.log"
  fi
}

# A sign-off run passes on exit 0 with a verdict of PASS, OPEN or PARTIAL as its last line.
signoff_step() {
  local name=$1
  shift
  local begin=$SECONDS
  "$@" > "$LOGS/$name.log" 2>&1
  local status=$?
  local verdict
  verdict="$(grep -E '^(SIGNOFF|LOCK) [A-Z]+' "$LOGS/$name.log" | tail -n 1)"
  if [ "$status" -eq 0 ] && [[ "$verdict" =~ ^(SIGNOFF\ (PASS|OPEN|PARTIAL)|LOCK\ PASS) ]]; then
    report PASS "$name" $((SECONDS - begin)) "$verdict"
  else
    report FAIL "$name" $((SECONDS - begin)) "exit $status, ${verdict:-no verdict}, see $LOGS/$name.log"
  fi
}

# A check of a level whose flow failed is not run, and fails.
after() {
  local flow=$1
  shift
  if printf '%s\n' "${failed_steps[@]}" | grep -qx "$flow"; then
    report FAIL "$1" 0 "not run, because $flow failed"
  else
    step "$@"
  fi
}

# DISK
# The landing check writes about 7.5 GB under build/. With less than 12 GB free it stops here, where a full disk
# would fail every flow on a write error.
disk_free_kb="$(df -Pk build/ 2>/dev/null | awk 'NR == 2 { print $4 }')"
disk_free_gb="$(awk -v kb="${disk_free_kb:-0}" 'BEGIN { printf "%.1f", kb / 1048576 }')"
if [ -z "$disk_free_kb" ]; then
  report FAIL disk 0 "free space under build/ unknown: df gave nothing"
elif [ "$disk_free_kb" -lt $((12 * 1048576)) ]; then
  report FAIL disk 0 "$disk_free_gb GB free under build/, 12 GB needed"
else
  report PASS disk 0 "$disk_free_gb GB free under build/"
fi
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# FUNCTION
# The sign-off runs on the RTL share no files with the flows, so they run beside them on their own threads.
signoff_step lock signoff lock
run_function() {
  signoff run signoff/vxu_top.toml --only lock,design,bench -j 4 --out build/signoff/ci_top_function \
    > "$LOGS/function.log" 2>&1
  echo $? > "$LOGS/function.status"
  if [ "$CI_MUTANTS" = 1 ]; then
    signoff run signoff/vxu_top.toml --only mutants,coverage -j 4 --out build/signoff/ci_top_mutants \
      > "$LOGS/mutants.log" 2>&1
    echo $? > "$LOGS/mutants.status"
  fi
}
run_tile_function() {
  signoff run signoff/vxu_tile.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff/ci_tile_function \
    > "$LOGS/tile_function.log" 2>&1
  echo $? > "$LOGS/tile_function.status"
}
function_begin=$SECONDS
run_function &
function_job=$!
run_tile_function &
tile_function_job=$!

# FLOWS
# The top reads the tile's placed views, so the tile goes first.
step tile_flow "$MAKE" --no-print-directory tile-ci
step top_flow "$MAKE" --no-print-directory top-ci

# ECO OF THE TOP
# The register port ECO is a stage on the released routed top, so it follows the top's flow.
after top_flow top_eco "$MAKE" --no-print-directory top-eco-final

# RESPIN OF THE TOP
# The respin starts from the ECO's synthesis of the patched RTL and runs at full size to the final database.
after tile_flow respin_flow "$MAKE" --no-print-directory respin-ci

# FOUR-TILE DERIVATIVE
# The derivative synthesizes its own patched copy and runs at full size to the final database.
after tile_flow top4_flow "$MAKE" --no-print-directory top4-ci

# SPARE LEVELS
# Release 1.6's products: the spare tile, then both spare tops on its views, with the spare-cell check on each.
after tile_flow tile_spare_flow "$MAKE" --no-print-directory tile-spare-ci
after tile_spare_flow top_spare_flow "$MAKE" --no-print-directory top-spare-ci
after tile_spare_flow top4_spare_flow "$MAKE" --no-print-directory top4-spare-ci
after tile_spare_flow tile_spare_cells "$MAKE" --no-print-directory tile-spare-cells
after top_spare_flow top_spare_cells "$MAKE" --no-print-directory top-spare-cells
after top4_spare_flow top4_spare_cells "$MAKE" --no-print-directory top4-spare-cells

# RELEASE 1.7 TOPS
# Both tops from the register port's patched copies, on the spare tile's views, with the spare-cell check on each.
after tile_spare_flow top_port_flow "$MAKE" --no-print-directory top-port-ci
after tile_spare_flow top4_port_flow "$MAKE" --no-print-directory top4-port-ci
after top_port_flow top_port_cells "$MAKE" --no-print-directory top-port-cells
after top4_port_flow top4_port_cells "$MAKE" --no-print-directory top4-port-cells

# FLOW CHECKS
after tile_flow tile_flow_check "$MAKE" --no-print-directory tile-flow-check
after top_flow top_flow_check "$MAKE" --no-print-directory top-flow-check
after respin_flow respin_flow_check "$MAKE" --no-print-directory respin-flow-check
after top4_flow top4_flow_check "$MAKE" --no-print-directory top4-flow-check
after tile_spare_flow tile_spare_flow_check "$MAKE" --no-print-directory tile-spare-flow-check
after top_spare_flow top_spare_flow_check "$MAKE" --no-print-directory top-spare-flow-check
after top4_spare_flow top4_spare_flow_check "$MAKE" --no-print-directory top4-spare-flow-check
after top_port_flow top_port_flow_check "$MAKE" --no-print-directory top-port-flow-check
after top4_port_flow top4_port_flow_check "$MAKE" --no-print-directory top4-port-flow-check
# The flow check's spare-flop clock rule on the spare tile's bad copies.
after tile_spare_flow tied_clock_probe "$MAKE" --no-print-directory tied-clock-probe

# EQUIVALENCE
after tile_flow tile_equiv "$MAKE" --no-print-directory tile-equiv
after top_flow top_equiv "$MAKE" --no-print-directory top-equiv
after top_eco top_eco_equiv "$MAKE" --no-print-directory top-eco-equiv
after respin_flow respin_equiv "$MAKE" --no-print-directory respin-equiv
after top4_flow top4_equiv "$MAKE" --no-print-directory top4-equiv
after tile_spare_flow tile_spare_equiv "$MAKE" --no-print-directory tile-spare-equiv
after top_spare_flow top_spare_equiv "$MAKE" --no-print-directory top-spare-equiv
after top4_spare_flow top4_spare_equiv "$MAKE" --no-print-directory top4-spare-equiv
after top_port_flow top_port_equiv "$MAKE" --no-print-directory top-port-equiv
after top4_port_flow top4_port_equiv "$MAKE" --no-print-directory top4-port-equiv

# FUNCTION RESULTS
wait "$function_job" "$tile_function_job"
function_seconds=$((SECONDS - function_begin))
for name in function mutants tile_function; do
  if [ "$name" = mutants ] && [ "$CI_MUTANTS" != 1 ]; then
    continue
  fi
  verdict="$(grep -E '^SIGNOFF [A-Z]+' "$LOGS/$name.log" 2>/dev/null | tail -n 1)"
  status="$(cat "$LOGS/$name.status" 2>/dev/null || echo none)"
  if [ "$status" = 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]; then
    report PASS "$name" "$function_seconds" "$verdict"
  else
    report FAIL "$name" "$function_seconds" "exit $status, ${verdict:-no verdict}, see $LOGS/$name.log"
  fi
done

# The ECO's bench runs on its patched copy once the other function runs are done, to keep the cores free.
step top_eco_src "$MAKE" --no-print-directory top-eco-src
signoff_step eco_function signoff run signoff/vxu_top_eco.toml --only lock,design,bench -j 4 \
  --out build/signoff/ci_top_eco_function
# The spare tops take the respin's and the derivative's RTL and benches, so their runs stand for those levels too.
step respin_src "$MAKE" --no-print-directory respin-src
signoff_step top_spare_function signoff run signoff/vxu_top_spare.toml --only lock,design,bench -j 4 \
  --out build/signoff/ci_top_spare_function
step top4_src "$MAKE" --no-print-directory top4-src
signoff_step top4_spare_function signoff run signoff/vxu_top4_spare.toml --only lock,design,bench -j 4 \
  --out build/signoff/ci_top4_spare_function
# The release 1.7 tops run their benches with the register port's directed tests on their own patched copies.
step top_port_src "$MAKE" --no-print-directory top-port-src top4-port-src
step top_port_tests "$MAKE" --no-print-directory top-port-tests top4-port-tests port-tests-probe
signoff_step top_port_function signoff run signoff/vxu_top_port.toml --only lock,design,bench -j 4 \
  --out build/signoff/ci_top_port_function
signoff_step top4_port_function signoff run signoff/vxu_top4_port.toml --only lock,design,bench -j 4 \
  --out build/signoff/ci_top4_port_function

# SIMULATION
step sim_two_pass tools/sim/two_pass.sh
step sim_four_state tools/sim/four_state.sh
step sim_four_state_eco "$MAKE" --no-print-directory top-eco-four-state
after tile_flow tile_scan "$MAKE" --no-print-directory tile-scan
after top_flow top_scan "$MAKE" --no-print-directory top-scan
after tile_spare_flow tile_spare_scan "$MAKE" --no-print-directory tile-spare-scan
after tile_flow tile_faults "$MAKE" --no-print-directory tile-faults

echo "total $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
