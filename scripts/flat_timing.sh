#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

TOP_RUN="${TOP_RUN:-build/signoff/vxu_top}"
TILE_RUN="${TILE_RUN:-build/signoff/vxu_tile}"
DESIGN="${DESIGN:-vxu_top}"
OUT="${OUT:-build/flat/signoff}"
THREADS="${THREADS:-3}"
SDC_DIR="${SDC_DIR:-constraints}"
: "${LIBS_SS:?cell Liberty of the slow corner}" "${LIBS_FF:?cell Liberty of the fast corner}"

rm -rf "$OUT"
mkdir -p "$OUT"
failed=0
unbalanced=0

# ONE SESSION A MODE AND CORNER
for mode in func shift; do
  for corner in SS FF; do
    reports="$OUT/$mode/$corner"
    mkdir -p "$reports"
    libs="LIBS_$corner"
    FLAT_DESIGN=$DESIGN FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS="$reports" FLAT_LIBS="${!libs}" \
      FLAT_TOP_NETLIST="$TOP_RUN/layout/final.v" FLAT_TOP_SPEF="$TOP_RUN/parasitics/$corner.spef" \
      FLAT_TILE_NETLIST="$TILE_RUN/layout/final.v" FLAT_TILE_SPEF="$TILE_RUN/parasitics/$corner.spef" \
      FLAT_SDC="$SDC_DIR/vxu_top_$mode.sdc" \
      sta -no_splash -no_init -threads "$THREADS" -exit scripts/flat_timing.tcl > "$reports/flat.log" 2>&1
    status=$?
    verdict="$(grep -E '^(PASS|FAIL) flat ' "$reports/flat.log" | tail -n 1)"
    if [ "$status" -ne 0 ] || [[ "$verdict" != PASS* ]]; then
      failed=$((failed + 1))
      echo "${verdict:-FAIL flat $mode $corner: exit $status, see $reports/flat.log}"
    else
      echo "$verdict"
    fi
    balance="$(grep -E '^(PASS|FAIL) balance ' "$reports/flat.log")"
    if [ -z "$balance" ] || grep -q '^FAIL' <<< "$balance"; then
      unbalanced=$((unbalanced + 1))
    fi
    echo "${balance:-FAIL balance $mode $corner: no clock balance report, see $reports/flat.log}"
  done
done

# SUMMARY
summaries=("$OUT"/*/*/summary.tsv)
if [ -e "${summaries[0]}" ]; then
  { head -n 1 "${summaries[0]}"; for file in "${summaries[@]}"; do tail -n 1 "$file"; done; } \
    | column -t -s $'\t' | tee "$OUT/summary.txt"
fi

# CLOCK BALANCE SUMMARY
balances=("$OUT"/*/*/clock_balance.tsv)
if [ -e "${balances[0]}" ]; then
  { head -n 1 "${balances[0]}"; for file in "${balances[@]}"; do tail -n +2 "$file"; done; } \
    | column -t -s $'\t' > "$OUT/clock_balance.txt"
fi

if [ "$unbalanced" -gt 0 ]; then
  echo "CLOCK BALANCE FAIL: $unbalanced of 4 mode and corner runs"
else
  echo "CLOCK BALANCE PASS"
fi
if [ "$failed" -gt 0 ]; then
  echo "FLAT TIMING FAIL: $failed of 4 mode and corner runs"
fi
if [ "$failed" -gt 0 ] || [ "$unbalanced" -gt 0 ]; then
  exit 1
fi
echo "FLAT TIMING PASS"
