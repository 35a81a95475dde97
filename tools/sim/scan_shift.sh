#!/usr/bin/env bash
set -u
ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
LEVEL=${1:-vxu_tile}
shift
PLUSARGS=("$@")
BUILD=$ROOT/build
CELL_MODELS=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
THREADS=${THREADS:-4}

TILE_NETLIST=${TILE_NETLIST:-$BUILD/vxu_tile/vxu_tile_final.v}
TILE_LOGS=${TILE_LOGS:-$BUILD/vxu_tile/orfs/logs/asap7/vxu_tile/base}

# LEVELS
# The top's netlist holds the tiles as instances, so the tile's netlist is read with it and each
# tile chain is traced through the tile.
case $LEVEL in
  vxu_tile)
    NETLISTS=("$TILE_NETLIST")
    TRACE=(--logs "$TILE_LOGS")
    DUT_DEFINES=(-DSCAN_TOP=vxu_tile)
    ;;
  vxu_top)
    NETLISTS=("${TOP_NETLIST:-$BUILD/vxu_top/vxu_top_final.v}" "$TILE_NETLIST")
    TRACE=(--logs "${TOP_LOGS:-$BUILD/vxu_top/orfs/logs/asap7/vxu_top/base}" --block-logs "$TILE_LOGS")
    DUT_DEFINES=(-DSCAN_TOP=vxu_top -DSCAN_SECOND_CLOCK=s_axi_aclk)
    ;;
  vxu_top4)
    NETLISTS=("${TOP_NETLIST:-$BUILD/vxu_top4/vxu_top4_final.v}" "$TILE_NETLIST")
    TRACE=(--logs "${TOP_LOGS:-$BUILD/vxu_top4/orfs/logs/asap7/vxu_top4/base}" --block-logs "$TILE_LOGS")
    DUT_DEFINES=(-DSCAN_TOP=vxu_top4 -DSCAN_SECOND_CLOCK=s_axi_aclk)
    ;;
  *)
    echo "unknown level $LEVEL (vxu_tile, vxu_top or vxu_top4)" >&2
    exit 2
    ;;
esac

OUT=${SCAN_OUT:-$BUILD/sim/scan_$LEVEL}
rm -rf "$OUT"
mkdir -p "$OUT"

# NETLISTS
# The kit ships behavioural models for its RVT cells only. The other thresholds have the same
# functions, so run-time copies of the netlists name the RVT cells.
copies=()
for netlist in "${NETLISTS[@]}"; do
  if [[ ! -f $netlist ]]; then
    echo "missing netlist: $netlist" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
  copy=$OUT/$(basename "$netlist")
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  copies+=("$copy")
done
models=("$CELL_MODELS"/asap7sc7p5t_*.v)
if [[ ! -f ${models[0]} ]]; then
  echo "missing cell models in $CELL_MODELS" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

# CHAIN TABLE
trace_arguments=(--top "$LEVEL" "${TRACE[@]}" --table "$OUT/chains.hex")
for copy in "${copies[@]}"; do
  trace_arguments+=(--netlist "$copy")
done
if ! python3 "$ROOT/tools/sim/scan_chains.py" "${trace_arguments[@]}" > "$OUT/chains.log"; then
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$OUT/chains.log"
chains=$(wc -l < "$OUT/chains.hex")

# SHIFT
cd "$OUT"
timeout 900 poppy sim -nospecify --threads "$THREADS" "${DUT_DEFINES[@]}" -G CHAINS="$chains" \
  "$ROOT/tools/sim/scan_shift_tb.sv" "${copies[@]}" "${models[@]}" "$CELL_MODELS/empty.v" \
  --top scan_shift_tb +chains="$OUT/chains.hex" +seed="${SEED:-1}" "${PLUSARGS[@]}" > "$OUT/shift.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|capture:) ' "$OUT/shift.log"

# VERDICT
# Each chain and the scan_en window count as one check. A check without its own PASS line fails, as does the whole
# run when the simulator fails, which an assertion on scan_en makes it do.
passed=$(grep -cE '^PASS (chain|scan_en)' "$OUT/shift.log")
failed=$((chains + 1 - passed))
if [[ $status -ne 0 ]]; then
  echo "simulator exit $status (log $OUT/shift.log)"
  tail -5 "$OUT/shift.log"
  [[ $failed -eq 0 ]] && failed=1
fi
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
