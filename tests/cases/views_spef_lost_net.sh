#!/bin/bash
# Deliberate fault: the first loaded net inside a lane loses its parasitics, so the views check must fail on this copy.
set -euo pipefail
views=$(realpath "$1")
out=$2
rm -rf "$out"
mkdir -p "$out"
for file in "$views"/sst_lookup*; do
  ln -s "$file" "$out/"
done
rm "$out/sst_lookup.spef"

# A load is a cell input in the net's *CONN section.
awk -v removed="$out/removed_net.txt" '
  /^\*NAME_MAP/ { in_map = 1 }
  in_map && /^\*[0-9]+ / { name[$1] = $2 }
  /^\*D_NET / {
    in_map = 0
    held = $0 "\n"
    net = $2
    loaded = 0
    holding = 1
    next
  }
  holding {
    held = held $0 "\n"
    if ($0 ~ /^\*I [^ ]+ I /) {
      loaded = 1
    }
    if ($0 ~ /^\*END/) {
      holding = 0
      if (dropped == "" && loaded && name[net] ~ /u_lane/) {
        dropped = name[net]
      } else {
        printf "%s", held
      }
    }
    next
  }
  { print }
  END {
    if (dropped == "") {
      print "no loaded lane net found in the SPEF" > "/dev/stderr"
      exit 1
    }
    print dropped > removed
  }
' "$views/sst_lookup.spef" > "$out/sst_lookup.spef"
echo "removed the parasitics of $(cat "$out/removed_net.txt")"
