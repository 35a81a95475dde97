ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
DESIGN=${DESIGN:-$ROOT/designs/vxu_top.json}
CELL_MODELS=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
THREADS=${THREADS:-3}

# FILE LIST
# Paths in the design file are relative to the checkout that holds it.
write_file_list() {
  local list=$1
  local base
  base=$(cd "$(dirname "$DESIGN")/.." && pwd)
  python3 - "$DESIGN" "$base" > "$list" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(f"{sys.argv[2]}/{name}")
PY
  if [[ ! -f $CELL_MODELS ]]; then
    echo "missing cell models: $CELL_MODELS" >&2
    return 1
  fi
  echo "$CELL_MODELS" >> "$list"
}

# ONE BENCH RUN
# The simulator exits 0 on a bench failure, so the verdict is read from the log: the
# bench's last line must be BENCH PASS and nothing may report an error.
run_bench() {
  local log=$1
  shift
  timeout 600 poppy sim "$@" --threads "$THREADS" > "$log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]]; then
    echo "exit $status"
    return 1
  fi
  if grep -q -E '^BENCH FAIL|^ERROR|: error:' "$log" || [[ $(grep -E '^BENCH ' "$log" | tail -n 1) != "BENCH PASS" ]]; then
    grep -m 3 -E '^ERROR|^BENCH|: error:' "$log"
    return 1
  fi
  return 0
}
