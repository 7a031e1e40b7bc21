#!/usr/bin/env bash
# flow_report.sh LEVEL [THREADS] [VARIANT]
# Timing, area and congestion of the placed database, written to
# build/flow/LEVEL/place_summary.txt (key lines) and place_report.log.
set -euo pipefail
level=$1
threads=${2:-4}
variant=${3:-base}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/flow/$level
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" FLOW_VARIANT="$variant" vars >/dev/null
export NBIS_VARS=$root/$work/objects/sky130hd/$level/$variant/vars.tcl
export FLOW_HOME
(cd "$FLOW_HOME" && openroad -exit -no_init -threads "$threads" "$root/scripts/place_summary.tcl") > "$work/place_report_$variant.log" 2>&1 || {
  tail -20 "$work/place_report_$variant.log"
  exit 1
}
grep '^figure ' "$work/place_report_$variant.log" | cut -d' ' -f2- > "$work/place_summary_$variant.txt"
grep -A12 'Final congestion report' "$work/place_report_$variant.log" >> "$work/place_summary_$variant.txt" || true
cat "$work/place_summary_$variant.txt"
