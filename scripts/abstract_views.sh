#!/usr/bin/env bash
# abstract_views.sh LEVEL RESULTS OUT
# Views of a placed partition for the top, from the flow's abstracts:
# - each corner's Liberty under its own library name, so that both corners
#   load in one session
# - the LEF without its met5 obstruction: the partition has nothing on met5
#   but its supply straps, which are pins, so the top's straps can run across
set -euo pipefail
level=$1
results=$2
out=$3
mkdir -p "$out"

for corner in slow fast typical; do
  sed "1s/^library *( *$level *)/library (${level}_$corner)/" "$results/${level}_$corner.lib" > "$out/${level}_$corner.lib"
  head -1 "$out/${level}_$corner.lib" | grep "${level}_$corner" >/dev/null || { echo "$level $corner: library not renamed"; exit 1; }
done

awk '
  /^  OBS/ { obs = 1 }
  obs && /^    LAYER / { skip = ($2 == "met5") }
  obs && /^  END/ { obs = 0; skip = 0 }
  !skip { print }
' "$results/$level.lef" > "$out/$level.lef"

grep -q "LAYER met5" "$out/$level.lef" || { echo "$level.lef: no met5 supply pins"; exit 1; }
# grep reads to the end: with -q it could stop early, and sed's broken pipe
# would then make the test false under pipefail
if sed -n '/^  OBS/,/^  END/p' "$out/$level.lef" | grep "LAYER met5" >/dev/null; then
  echo "$level.lef: met5 obstruction left"
  exit 1
fi
