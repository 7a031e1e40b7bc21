#!/usr/bin/env bash
# flow_check.sh LEVEL [DATABASE]
# Floorplan, scan and constraint checks of a placed level.
set -euo pipefail
level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/flow/$level
db=${2:-$work/results/sky130hd/$level/base/3_place.odb}
case $db in /*) ;; *) db=$root/$db ;; esac
[ -f "$db" ] || { echo "FAIL no database $db"; exit 1; }
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" vars >/dev/null
export NBIS_VARS=${NBIS_VARS:-$root/$work/objects/sky130hd/$level/base/vars.tcl}
export NBIS_DB=$db
export FLOW_HOME
log=$work/check_floorplan.log
status=0
(cd "$FLOW_HOME" && openroad -exit -no_init -threads 2 "$root/scripts/check_floorplan.tcl") > "$log" 2>&1 || status=$?

# every warning or error while the SDC is read is a constraint that failed
unmatched=$(sed -n '/^sdc begin$/,/^sdc end$/p' "$log" | grep -c -E 'WARNING|ERROR|Error|Warning' || true)
if ! grep -q '^sdc end$' "$log"; then
  echo "FAIL constraints/read: the SDC did not load"
  status=1
elif [ "$unmatched" -gt 0 ]; then
  sed -n '/^sdc begin$/,/^sdc end$/p' "$log" | grep -E 'WARNING|ERROR|Error|Warning' | head -10
  echo "FAIL constraints/matched: $unmatched messages while reading the SDC"
  status=1
else
  echo "PASS constraints/matched: the SDC read without a message"
fi
grep -E '^(PASS|FAIL|NOTE|  )' "$log" || true
if ! grep -q '^checks failed: ' "$log"; then
  echo "FAIL check_floorplan.tcl did not finish"
  tail -5 "$log"
  status=1
fi
exit $status
