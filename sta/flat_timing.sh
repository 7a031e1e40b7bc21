#!/usr/bin/env bash
# flat_timing.sh STAGE THREADS
# Setup and hold of the whole design, partitions as their netlists, in every
# mode at ss and ff. Exits 1 when a session cannot run, 3 on a violation
# unless STA_ALLOW_VIOLATIONS is 1.
set -euo pipefail
stage=${1:-6_final}
threads=${2:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sta/views.sh "$stage" "$threads"

for mode in func shift capture; do
  [ -f "constraints/nbis/$mode.sdc" ] || { echo "flat timing: constraints/nbis/$mode.sdc is missing"; exit 1; }
done

# one sta session for each mode and corner, two threads each
out=build/sta/${STA_VARIANT:-base}/$stage/timing
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.rpt "$out"/*.log
sessions=$(( threads / 2 > 0 ? threads / 2 : 1 ))
for mode in func shift capture; do
  for corner in ss ff; do
    while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
      wait -n || true
    done
    (
      status=0
      STA_STAGE=$stage STA_MODE=$mode STA_CORNER=$corner STA_REPORT=$out/${mode}_$corner.rpt \
        sta -no_init -no_splash -threads 2 -exit sta/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 || status=$?
      echo "$status" > "$out/${mode}_$corner.status"
    ) &
  done
done
wait

# a session counts only if it ended cleanly with one result line and no warning
failed=0
violated=0
printf '%-8s %-7s %-10s %-10s %9s %10s %6s %9s %10s %6s  %s\n' \
  mode corner parasitics clocks setup_wns setup_tns failed hold_wns hold_tns failed verdict
for mode in func shift capture; do
  for corner in ss ff; do
    log=$out/${mode}_$corner.log
    status=$(cat "$out/${mode}_$corner.status" 2>/dev/null || echo none)
    results=$(grep -c '^result ' "$log" || true)
    if [ "$status" != 0 ] || [ "$results" != 1 ] || grep -q '^Warning\|^Error' "$log"; then
      echo "$mode $corner: session failed (status $status), $log:" >&2
      grep -m 10 '^Warning\|^Error\|^unannotated' "$log" >&2 || tail -5 "$log" >&2
      failed=1
      continue
    fi
    read -r _ _ _ parasitics clocks setup_wns setup_tns setup_count hold_wns hold_tns hold_count < <(grep '^result ' "$log")
    verdict=MET
    if awk -v s="$setup_wns" -v h="$hold_wns" 'BEGIN { exit !(s < 0 || h < 0) }'; then
      verdict=VIOLATED
      violated=1
    fi
    printf '%-8s %-7s %-10s %-10s %9s %10s %6s %9s %10s %6s  %s\n' "$mode" "$corner" "$parasitics" "$clocks" \
      "$setup_wns" "$setup_tns" "$setup_count" "$hold_wns" "$hold_tns" "$hold_count" "$verdict"
  done
done > "$out/summary.txt"

# the constraint checks and timer notes inside the reports, for reading
grep -h '^Warning' "$out"/*.rpt 2>/dev/null | sort | uniq -c | sed 's/^ */  /' >> "$out/summary.txt" || true
cat "$out/summary.txt"

if [ "$failed" -ne 0 ]; then
  echo "flat timing: a session did not run through"
  exit 1
fi
if [ "$violated" -ne 0 ] && [ "${STA_ALLOW_VIOLATIONS:-0}" != 1 ]; then
  echo "flat timing: VIOLATED (STA_ALLOW_VIOLATIONS=1 reports without failing)"
  exit 3
fi
