#!/bin/bash
# Deliberate fault: the result valid register loses its reset, so the four-state check must fail on this copy.
set -euo pipefail
out=$1
rm -rf "$out"
mkdir -p "$out"
cp -r design.json rtl models tests "$out/"
sed -i '0,/tvalid_q *<= *1.b0;/{/tvalid_q *<= *1.b0;/d}' "$out/rtl/result_arbiter.sv"
if cmp -s rtl/result_arbiter.sv "$out/rtl/result_arbiter.sv"; then
  echo "the fault was not applied: no reset of tvalid_q found in rtl/result_arbiter.sv"
  exit 1
fi
if tests/reset_x/run.sh "$out/sim" "$out"; then
  echo "reset-x passed on the lost reset: the check is broken"
  exit 1
fi
echo "reset-x failed on the lost reset, as it must"
