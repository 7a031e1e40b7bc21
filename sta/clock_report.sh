#!/usr/bin/env bash
# clock_report.sh STAGE THREADS
# Flat insertion delay and skew of each functional clock against the
# specification's limits. Exits 1 when the session cannot run, 3 on a miss
# unless STA_ALLOW_VIOLATIONS is 1.
set -euo pipefail
stage=${1:-6_final}
threads=${2:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

sta/views.sh "$stage" "$threads"

out=build/sta/${STA_VARIANT:-base}/$stage/clocks
mkdir -p "$out"
rm -f "$out"/clocks.*
status=0
STA_STAGE=$stage STA_REPORT=$out/clocks.rpt \
  sta -no_init -no_splash -threads "$threads" -exit sta/clock_report.tcl > "$out/clocks.log" 2>&1 || status=$?
rows=$(grep -c '^clock ' "$out/clocks.log" || true)
if [ "$status" != 0 ] || [ "$rows" -lt 3 ] || grep -q '^Warning\|^Error' "$out/clocks.log"; then
  echo "clock report: session failed (status $status), $out/clocks.log:"
  grep -m 10 '^Warning\|^Error\|^unannotated' "$out/clocks.log" || tail -5 "$out/clocks.log"
  exit 1
fi

# the target binds the tree behind each OCC; the OCC's own flops are listed
missed=0
printf '%-9s %-5s %6s %6s %8s %8s %7s %10s %8s  %s\n' \
  clock sinks count srams min_ns max_ns skew_ns insertion skew verdict > "$out/summary.txt"
while read -r _ clock group count srams low high skew insertion skew_limit; do
  verdict=-
  if [ "$group" = tree ]; then
    verdict=MET
    if awk -v h="$high" -v s="$skew" -v i="$insertion" -v l="$skew_limit" \
      'BEGIN { exit !((i != "-" && h > i) || s > l) }'; then
      verdict=MISSED
      missed=1
    fi
  fi
  printf '%-9s %-5s %6s %6s %8s %8s %7s %10s %8s  %s\n' \
    "$clock" "$group" "$count" "$srams" "$low" "$high" "$skew" "$insertion" "$skew_limit" "$verdict" >> "$out/summary.txt"
done < <(grep '^clock ' "$out/clocks.log")
cat "$out/summary.txt"

if [ "$missed" -ne 0 ] && [ "${STA_ALLOW_VIOLATIONS:-0}" != 1 ]; then
  echo "clock report: MISSED (STA_ALLOW_VIOLATIONS=1 reports without failing)"
  exit 3
fi
