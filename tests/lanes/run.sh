#!/bin/bash
set -uo pipefail
if [ $# -ne 2 ]; then
  echo "usage: $0 LANES OUTDIR"
  echo "LANES_BENCH FAIL: arguments"
  exit 1
fi
lanes=$1
out=$(realpath -m "$2")
root=$(dirname "$(dirname "$(dirname "$(realpath "$0")")")")
cd "$root"

fail() {
  echo "LANES_BENCH FAIL: $1"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# BENCH AT ANOTHER LANE COUNT
# The sign-off bench runs the design at its default of three lanes, so a copy of the bench sets the parameter.
sed "s/^  sst_lookup dut (\.\*);/  sst_lookup #(.LANES($lanes)) dut (.*);/" tb/sst_lookup_tb.sv > "$out/sst_lookup_tb.sv"
grep -q "sst_lookup #(.LANES($lanes)) dut" "$out/sst_lookup_tb.sv" || fail "the bench's dut instance was not found"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json"

# MODEL BUILD
# The model is compiled unoptimised because Verilator inlines the bench's tasks into one coroutine of about
# 142,000 lines, which GCC 12 takes 21 minutes to compile at -Os and 90 seconds at -O0.
jobs=$(nproc)
timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sst_lookup_tb -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O0" -Mdir "$out/obj" -o bench $files models/*.sv tests/lanes/icg_cell.sv \
  tests/scan_shift/integrated_clock_gate.sv tb/sst_model_pkg.sv "$out/sst_lookup_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build"; }

status=0
for run in "+test=workload" "+test=index +seed=4" "+test=review +seed=10"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  timeout 300 "$out/obj/bench" $run +period_ns=1.176 > "$out/$name.log" 2>&1
  # Verilator's closing report follows the bench's last line.
  last=$(grep -v "^- " "$out/$name.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "LANES_BENCH PASS $lanes lanes $run"
  else
    tail -3 "$out/$name.log"
    echo "LANES_BENCH FAIL $lanes lanes $run"
    status=1
  fi
done
exit $status
