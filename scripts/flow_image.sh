#!/usr/bin/env bash
# flow_image.sh LEVEL [DATABASE] [PNG]
# Placement picture of a level, reduced to at most about 150 KB.
set -euo pipefail
level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/flow/$level
db=${2:-$work/results/sky130hd/$level/base/3_place.odb}
png=${3:-$work/$level-place.png}
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" vars >/dev/null
export NBIS_VARS=$root/$work/objects/sky130hd/$level/base/vars.tcl
export NBIS_DB=$root/$db
export NBIS_IMAGE=$root/$work/image_full.svg
export FLOW_HOME
(cd "$FLOW_HOME" && openroad -exit -no_init "$root/scripts/layout_image.tcl") > "$work/image.log" 2>&1 || { tail -5 "$work/image.log"; exit 1; }
width=900
while :; do
  convert -font DejaVu-Sans "$NBIS_IMAGE" -resize "${width}x" -colors 64 "png8:$png"
  size=$(stat -c %s "$png")
  [ "$size" -le 150000 ] || [ "$width" -lt 300 ] && break
  width=$((width * 85 / 100))
done
echo "$png $size bytes"
