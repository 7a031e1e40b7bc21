#!/usr/bin/env bash
# views.sh STAGE THREADS
# Netlist and parasitics of every level from its STAGE database, written to
# build/sta/STAGE and kept while they are newer than the database.
set -euo pipefail
stage=$1
threads=${2:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/sta/${STA_VARIANT:-base}/$stage
mkdir -p "$out"

# routed databases are extracted at both RC corners, earlier ones estimated
case $stage in
  5_route|6_final) kinds="max min" ;;
  3_place|4_cts) kinds=estimate ;;
  *) echo "views: no parasitics for stage $stage"; exit 2 ;;
esac

missing=0
for level in detect excise nbis; do
  odb=build/flow/$level/results/sky130hd/$level/${STA_VARIANT:-base}/$stage.odb
  [ -f "$odb" ] || { echo "views: $odb is missing"; missing=1; }
done
for block in detect excise; do
  [ -f "build/flow/$block/abstract/${block}_slow.lib" ] || { echo "views: build/flow/$block/abstract/${block}_slow.lib is missing"; missing=1; }
done
[ "$missing" -eq 0 ] || exit 1

# one openroad session for each level and RC corner, at most THREADS at once
rm -f "$out"/views_*.status
for level in detect excise nbis; do
  odb=build/flow/$level/results/sky130hd/$level/${STA_VARIANT:-base}/$stage.odb
  for kind in $kinds; do
    if [ "$out/${level}_$kind.spef" -nt "$odb" ] && [ "$out/$level.v" -nt "$odb" ]; then
      continue
    fi
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n || true
    done
    echo "views: $level $kind from $odb"
    (
      status=0
      STA_LEVEL=$level STA_STAGE=$stage STA_PARASITICS=$kind STA_OUT=$out \
        openroad -no_init -no_splash -exit -threads 1 sta/views.tcl > "$out/views_${level}_$kind.log" 2>&1 || status=$?
      echo "$status" > "$out/views_${level}_$kind.status"
    ) &
  done
done
wait

failed=0
for status in "$out"/views_*.status; do
  [ -e "$status" ] || continue
  if [ "$(cat "$status")" != 0 ]; then
    log=${status%.status}.log
    echo "views: $log ended with status $(cat "$status")"
    tail -5 "$log"
    failed=1
  fi
done
exit $failed
