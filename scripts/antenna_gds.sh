#!/usr/bin/env bash
# antenna_gds.sh LEVEL GDS OUT
# process antenna check of a final GDS with the macros' own layout included;
# the top cell is LEVEL unless ANTENNA_TOPCELL names another, and an
# ANTENNA_FRACTION below 1 also lists the structures over that fraction of
# their limit
set -euo pipefail

die() {
  echo "antenna_gds: $*" >&2
  exit 1
}

[ $# -eq 3 ] || die "usage: antenna_gds.sh LEVEL GDS OUT"
level=$1
gds=$2
scripts=$(cd "$(dirname "$0")" && pwd)
threads=${ANTENNA_THREADS:-8}
topcell=${ANTENNA_TOPCELL:-$level}
fraction=${ANTENNA_FRACTION:-1}
[[ $threads =~ ^[1-9][0-9]*$ ]] || die "ANTENNA_THREADS $threads is not a count"
[ -f "$gds" ] || die "no GDS $gds"
[ -n "${PYTHON_EXE:-}" ] || die "PYTHON_EXE is not set"
command -v klayout >/dev/null || die "no klayout"
mkdir -p "$3"
out=$(cd "$3" && pwd)
report=$out/antenna.lyrdb
log=$out/klayout.log
rm -f "$report" "$out/antenna.txt"

# deck
start=$(date +%s.%N)
status=0
/usr/bin/time -f "peak memory %M kB" -o "$out/klayout.time" \
  klayout -b -r "$scripts/antenna_gds.drc" \
  -rd input="$(realpath "$gds")" -rd topcell="$topcell" -rd report="$report" \
  -rd threads="$threads" -rd fraction="$fraction" > "$log" 2>&1 || status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
memory=$(grep -o 'peak memory [0-9]* kB' "$out/klayout.time" || echo "peak memory unknown")
echo "antenna_gds $level: deck $seconds s at $threads threads, $memory"
if [ $status -ne 0 ]; then
  tail -5 "$log" >&2
  die "klayout failed with status $status, log $log"
fi
[ -s "$report" ] || die "klayout wrote no report $report"

# an expression the netter cannot evaluate is only a warning, and it drops
# that layer's structures silently
if grep -n -i -E '^(warning|error)' "$log" >&2; then
  die "klayout reported the lines above, log $log"
fi

# summary
"$PYTHON_EXE" "$scripts/antenna_gds_summary.py" "$level" "$report" "$out/antenna.txt" \
  --fraction "$fraction" --gds "$gds" --topcell "$topcell" || status=$?
count=$(tail -1 "$out/antenna.txt" 2>/dev/null |
  sed -n "s/^antenna_gds $level: \([0-9][0-9]*\) violations\$/\1/p" || true)
case $status:${count:-none} in
  0:0) exit 0 ;;
  1:0 | *:none) die "summary failed with status $status" ;;
  1:*) exit 1 ;;
  *) die "summary failed with status $status" ;;
esac
