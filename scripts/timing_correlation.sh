#!/usr/bin/env bash
# Flow against sign-off at the least-slack ends: the router's timer on the flow's final database, constraints and
# parasitics (and on the repair's own reading, where the flow wrote one), the sign-off timer on sign-off's netlist,
# parasitics and constraints, one session a mode and corner.
set -uo pipefail
cd "$(dirname "$0")/.."

: "${PNR:?the router's command}" "${LIBS_SS:?cell Liberty of the slow corner}" "${LIBS_FF:?cell Liberty of the fast corner}"
: "${TILE_VIEWS:?folder of the tile's timing views}" "${RESULTS:?the flow's results}" "${SIGNOFF_RUN:?sign-off's folder}"
: "${OUT:?output folder}"
REPAIR="${REPAIR:-}"
HOLD_BOUND="${HOLD_BOUND:-}"

rm -rf "$OUT"
mkdir -p "$OUT/signoff"
fail() { echo "FAIL correlation: $*"; exit 1; }

# ROUTER'S READING OF THE FINAL LAYOUT
CORR_TIMER=flow CORR_COUNT=100000 CORR_OUT="$OUT/flow_final.tsv" \
  CORR_LIBS_SLOW="$LIBS_SS $TILE_VIEWS/vxu_tile_SS.lib" CORR_LIBS_FAST="$LIBS_FF $TILE_VIEWS/vxu_tile_FF.lib" \
  CORR_DB="$RESULTS/6_final.odb" CORR_SDC="$RESULTS/6_final.sdc" \
  CORR_SPEF_SLOW="$RESULTS/6_final.spef" CORR_SPEF_FAST="$RESULTS/6_final.spef" \
  "$PNR" -exit -no_splash -no_init -threads 2 scripts/timing_correlation.tcl > "$OUT/flow_final.log" 2>&1 \
  || fail "router's reading, see $OUT/flow_final.log"

# ENDS
flows=("$OUT/flow_final.tsv")
if [ -n "$REPAIR" ]; then
  cp "$REPAIR" "$OUT/flow_repair.tsv"
  flows+=("$OUT/flow_repair.tsv")
fi
for flow in "${flows[@]}"; do
  python3 scripts/timing_correlation.py ends "$flow" || fail "ends of $flow"
done | sort -u > "$OUT/ends.tsv"

# SIGN-OFF'S READING, ONE SESSION A MODE AND CORNER
for mode in func shift; do
  for corner in SS FF; do
    libs="LIBS_$corner"
    CORR_TIMER=signoff CORR_COUNT=30 CORR_OUT="$OUT/signoff/signoff_${mode}_$corner.tsv" CORR_ENDS="$OUT/ends.tsv" \
      CORR_CORNER=$corner CORR_LIBS="${!libs} $TILE_VIEWS/vxu_tile_$corner.lib" \
      CORR_NETLIST="$SIGNOFF_RUN/layout/final.v" CORR_SPEF="$SIGNOFF_RUN/parasitics/$corner.spef" \
      CORR_SDC="$SIGNOFF_RUN/timing/$mode/$corner/effective.sdc" \
      sta -no_splash -no_init -threads 2 -exit scripts/timing_correlation.tcl \
      > "$OUT/signoff/signoff_${mode}_$corner.log" 2>&1 &
  done
done
wait
for log in "$OUT"/signoff/*.log; do
  grep -q '^PASS correlation' "$log" || fail "sign-off's reading, see $log"
done

# TABLES
# Where sign-off reads a hold end under the hold margin, the repair's own reading must not lie above sign-off's by
# more than the margin.
failed=0
for flow in "${flows[@]}"; do
  name=$(basename "$flow" .tsv)
  bound=""
  [ "$name" = flow_repair ] && bound="$HOLD_BOUND"
  python3 scripts/timing_correlation.py table "$flow" "$OUT/signoff" $bound > "$OUT/$name.txt" || failed=1
  echo "${name/flow_/flow after } against sign-off:"
  grep -v '^    ' "$OUT/$name.txt" | sed '/^$/d'
done
[ "$failed" -eq 0 ] || fail "tables in $OUT"
echo "PASS correlation: tables in $OUT"
