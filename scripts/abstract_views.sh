#!/usr/bin/env bash
# abstract_views.sh LEVEL RESULTS OUT
# Views of a placed partition for the top, from the flow's abstracts:
# - each corner's Liberty under its own library name, so that both corners
#   load in one session
# - the LEF without its met5 obstruction: the partition has nothing on met5
#   but its supply straps, which are pins, so the top's straps can run across
# - a gate antenna area of 0.06 um2 on every input pin
set -euo pipefail
level=$1
results=$2
out=$3
mkdir -p "$out"

for corner in slow fast typical; do
  sed "1s/^library *( *$level *)/library (${level}_$corner)/" "$results/${level}_$corner.lib" > "$out/${level}_$corner.lib"
  head -1 "$out/${level}_$corner.lib" | grep "${level}_$corner" >/dev/null || { echo "$level $corner: library not renamed"; exit 1; }
done

# the abstract has no antenna values, so each input pin gets the gate area
# that the SRAM copies carry, and the top's antenna repair sees its nets
awk '
  /^  PIN / { pin = 1; input = 0; gate = 0 }
  pin && /DIRECTION INPUT/ { input = 1 }
  pin && /ANTENNAGATEAREA/ { gate = 1 }
  pin && /^    PORT/ && input && !gate { print "    ANTENNAGATEAREA 0.06 ;"; gate = 1 }
  /^  END / { pin = 0 }
  /^  OBS/ { obs = 1 }
  obs && /^    LAYER / { skip = ($2 == "met5") }
  obs && /^  END/ { obs = 0; skip = 0 }
  !skip { print }
' "$results/$level.lef" > "$out/$level.lef"

inputs=$(grep -c "DIRECTION INPUT" "$out/$level.lef" || true)
gates=$(grep -c "ANTENNAGATEAREA" "$out/$level.lef" || true)
[ "$inputs" -gt 0 ] && [ "$inputs" -eq "$gates" ] || { echo "$level.lef: $inputs input pins, $gates with gate area"; exit 1; }

grep -q "LAYER met5" "$out/$level.lef" || { echo "$level.lef: no met5 supply pins"; exit 1; }
# grep reads to the end: with -q it could stop early, and sed's broken pipe
# would then make the test false under pipefail
if sed -n '/^  OBS/,/^  END/p' "$out/$level.lef" | grep "LAYER met5" >/dev/null; then
  echo "$level.lef: met5 obstruction left"
  exit 1
fi
