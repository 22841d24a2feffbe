#!/bin/bash
set -euo pipefail
out=$1
root=${2:-.}
mkdir -p "$out"

# A revision's design.json (eco/tree_paths.py) names its files from the project's root already.
files=$(python3 -c "import json,sys; r = sys.argv[1]; print(' '.join(f if f.startswith(r + '/') else r + '/' + f for f in json.load(open(r + '/design.json'))['files']))" "$root")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The kit's sequential models give the clock gate; the macros use the project's own models.
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  $files "$root"/models/*.sv "$cells" "$(dirname "$0")/reset_x_tb.sv" > "$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo "RESET_X FAIL: compile"
  exit 1
}
timeout 600 vvp -n "$out/reset_x.vvp" > "$out/sim.log" 2>&1 || true
tail -5 "$out/sim.log"
grep -q "^RESET_X PASS" "$out/sim.log"
