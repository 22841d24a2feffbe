#!/bin/bash
set -uo pipefail
if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS_FILE OUTDIR"
  echo "SCAN_SHIFT FAIL: arguments"
  exit 1
fi
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
out=$(realpath -m "$3")
here=$(dirname "$(realpath "$0")")
root=$(dirname "$(dirname "$here")")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=$(( $(nproc) < 4 ? $(nproc) : 4 ))

fail() {
  echo "SCAN_SHIFT FAIL: $1"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# Functions come from the typical Liberty of every threshold voltage. The clock gates have only a state table
# there, which Yosys skips, so chain_table.py gives them the project's model.
{
  for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in R L SL; do
      for library in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2[0-9][0-9][0-9][0-9][0-9].lib*; do
        echo "read_liberty -ignore_miss_func $library"
      done
    done
  done
  echo "opt_clean -purge"
  echo "opt_expr"
  echo "opt_clean -purge"
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
timeout 120 yosys -q -l "$out/cells.log" "$out/cells.ys" > /dev/null 2>&1 || fail "cell models, see $out/cells.log"

# CHAIN TABLE
python3 "$here/chain_table.py" "$netlist" "$chains" "$out/cells.v" "$out" | tee "$out/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

# BUILD
# Verilator's DFG pass and an optimised C++ build more than doubled the build time at this size, and the
# simulation takes seconds without them, so both are off.
timeout 600 verilator --binary -j "$threads" --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY --timescale 1ps/1ps --x-assign unique --x-initial unique -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I"$out" --Mdir "$out/obj" \
  "$out/cells.v" "$out/extra_cells.v" "$here/integrated_clock_gate.sv" "$root"/models/*.sv "$netlist" \
  "$here/scan_shift_tb.sv" > "$out/build.log" 2>&1 || {
  grep -m 20 "%Error" "$out/build.log"
  fail "build, see $out/build.log"
}

# SHIFT
# Flops start from random values, which stand in for unknowns: a scan output or flop that still depends on them
# after a load fails the compare. Two runs draw different start states and patterns.
for seed in 1 2; do
  log=$out/sim_$seed.log
  timeout 300 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed > "$log" 2>&1
  status=$?
  awk 'NR == FNR { name[$1 " " $3] = $4; next }
    /^SCAN_SHIFT FAIL chain [0-9]+ bit / { print $0 " (" name[$4 " " $6] ")"; next }
    /^SCAN_SHIFT|^SHIFT/ { print }' "$chains" "$log" | head -40
  [ $status -eq 0 ] || fail "simulation of seed $seed ended with status $status, see $log"
  grep -q "^SCAN_SHIFT FAIL" "$log" && exit 1
  grep -q "^SHIFT seed $seed: .* 0 mismatches$" "$log" || fail "no verdict from seed $seed, see $log"
done
echo "SCAN_SHIFT PASS"
