#!/usr/bin/env bash
# design_figures.sh STAGE THREADS
# Utilization, outline and placed cells of every level, read from each level's
# STAGE database, or from its latest one when STAGE is latest.
set -euo pipefail
stage=${1:-latest}
threads=${2:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/sta/figures
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

for level in detect excise nbis; do
  results=build/flow/$level/results/sky130hd/$level/${STA_VARIANT:-base}
  database=
  if [ "$stage" = latest ]; then
    for candidate in 6_final 5_route 4_cts 3_place; do
      if [ -f "$results/$candidate.odb" ]; then
        database=$results/$candidate.odb
        break
      fi
    done
  elif [ -f "$results/$stage.odb" ]; then
    database=$results/$stage.odb
  fi
  if [ -z "$database" ]; then
    echo "design figures: no $stage database of $level in $results"
    exit 1
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
  (
    status=0
    STA_LEVEL=$level STA_DATABASE=$database \
      openroad -no_init -no_splash -exit -threads 1 sta/design_figures.tcl > "$out/$level.log" 2>&1 || status=$?
    echo "$database" > "$out/$level.database"
    echo "$status" > "$out/$level.status"
  ) &
done
wait

for level in detect excise nbis; do
  if [ "$(cat "$out/$level.status")" != 0 ] || ! grep -q "^figure $level core_height " "$out/$level.log"; then
    echo "design figures: $level failed, $out/$level.log:"
    tail -5 "$out/$level.log"
    exit 1
  fi
done

# The top holds the partitions as blocks, so its core area is the chip's, and
# each level adds its own cells and SRAMs.
cat "$out"/{detect,excise,nbis}.log | awk -v detect="$(cat "$out/detect.database")" \
  -v excise="$(cat "$out/excise.database")" -v nbis="$(cat "$out/nbis.database")" '
  $1 == "figure" { value[$2, $3] = $4 }
  END {
    split("detect excise nbis", levels, " ")
    database["detect"] = detect; database["excise"] = excise; database["nbis"] = nbis
    printf "%-8s %8s %7s %6s %5s %8s %8s %6s %8s %6s  %s\n", "level", "cells", "taps", "ties", "fill", "placed", "logic", "srams", "util_pct", "core", "database"
    for (i = 1; i <= 3; i++) {
      l = levels[i]
      placed = value[l, "cells"] - value[l, "taps"]
      logic = placed - value[l, "ties"]
      core = value[l, "core_width"] * value[l, "core_height"]
      util = 100 * (value[l, "cells_area"] + value[l, "srams_area"]) / core
      printf "%-8s %8d %7d %6d %5d %8d %8d %6d %8.1f %6.3f  %s\n", l, value[l, "cells"], value[l, "taps"], value[l, "ties"], value[l, "fill"], placed, logic, value[l, "srams"], util, value[l, "core_width"] / value[l, "core_height"], database[l]
      for (key in total) { }
      cells += value[l, "cells"]; taps += value[l, "taps"]; ties += value[l, "ties"]; fill += value[l, "fill"]
      srams += value[l, "srams"]; area += value[l, "cells_area"] + value[l, "srams_area"]
    }
    printf "%-8s %8d %7d %6d %5d %8d %8d %6d\n", "all", cells, taps, ties, fill, cells - taps, cells - taps - ties, srams
    printf "\nutilization %.1f%% (cells with taps and the %d SRAMs of all levels, %.0f um2, over the top core, %.0f um2)\n", 100 * area / (value["nbis", "core_width"] * value["nbis", "core_height"]), srams, area, value["nbis", "core_width"] * value["nbis", "core_height"]
    printf "die %.2f x %.2f um, aspect %.3f\n", value["nbis", "die_width"], value["nbis", "die_height"], value["nbis", "die_width"] / value["nbis", "die_height"]
    printf "core %.2f x %.2f um, aspect %.3f\n", value["nbis", "core_width"], value["nbis", "core_height"], value["nbis", "core_width"] / value["nbis", "core_height"]
    printf "placed cells %d without taps, fill and decap, %d without ties as well (about 38,000 asked)\n", cells - taps, cells - taps - ties
  }' | tee "$out/summary.txt"
