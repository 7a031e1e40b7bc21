#!/usr/bin/env bash
# hand_off_views.sh OUT LEVEL...
# Collects each level's hand-off views from the flow's results.
set -euo pipefail
out=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
for level in "$@"; do
  results=build/flow/$level/results/sky130hd/$level/eco
  abstract=build/flow/$level/abstract
  dest=$out/$level
  mkdir -p "$dest"
  for file in "$results/6_final.gds" "$results/6_final.v" "$results/6_final.spef"; do
    [ -f "$file" ] || { echo "$level: $file missing"; exit 1; }
  done
  cp "$results/6_final.gds" "$dest/$level.gds"
  cp "$results/6_final.v" "$dest/$level.v"
  cp "$results/6_final.spef" "$dest/$level.spef"
  for mode in func shift capture; do
    cp "constraints/$level/$mode.sdc" "$dest/$level.$mode.sdc"
  done

  # a partition's abstract comes from the flow; the top's is written here
  if [ -f "$abstract/$level.lef" ]; then
    cp "$abstract/$level.lef" "$dest/$level.lef"
    for corner in slow typical fast; do
      cp "$abstract/${level}_$corner.lib" "$dest/${level}_$corner.lib"
    done
  else
    # one corner a session, or the fast view gets the slow clock-to-output
    : > "$dest/abstract.log"
    for corner in slow typical fast; do
      make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" FLOW_VARIANT=eco \
        ABSTRACT_SOURCE=6_final CORNERS=$corner do-generate_abstract >> "$dest/abstract.log" 2>&1
      cp "$results/${level}_$corner.lib" "$dest/${level}_$corner.lib"
    done
    cp "$results/$level.lef" "$dest/$level.lef"
  fi
  echo "$level: views in $dest"
done
