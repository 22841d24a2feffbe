#!/bin/bash
set -uo pipefail
netlist=$1
chains=$2
out=$3
rm -rf "$out"
mkdir -p "$out"

# Flops 100 and 101 of chain 5 trade places in a copy of the chain file, while the netlist stays as stitched.
# Every scan output still matches, so only the check of each flop against its listed position can catch it.
awk '$1 == 5 && $3 == 100 { first = $4; next }
  $1 == 5 && $3 == 101 { print $1, $2, 100, $4; print $1, $2, 101, first; next }
  { print }' "$chains" > "$out/scan_chains.txt"
if cmp -s "$chains" "$out/scan_chains.txt"; then
  echo "chain 5 has no flops 100 and 101 to swap"
  exit 1
fi

if "$(dirname "$0")/../scan_shift/run.sh" "$netlist" "$out/scan_chains.txt" "$out/check" > "$out/check.log" 2>&1; then
  echo "scan-shift passed on the swapped chain file: the check is broken"
  exit 1
fi
grep "^SCAN_SHIFT FAIL" "$out/check.log" | head -5
if ! grep -q "^SCAN_SHIFT FAIL chain 5 bit 100 " "$out/check.log"; then
  echo "scan-shift failed for another reason than the swap, see $out/check.log"
  exit 1
fi
echo "scan-shift failed on the swapped chain file, as it must"
