#!/usr/bin/env bash
# antenna_gds_selftest.sh OUT
# The GDS antenna check on its three probe layouts (scripts/antenna_gds_probe.py):
# an inverter whose input carries a 300 um met3 wire (ratio 1,941.33 against
# 400), alone (wire), with a diode joined at met1 (diode) and with the same
# diode joined only through met4 (upper). The check must fail on wire and upper
# with one met3 violation at the inverter's gate, and pass on diode.
set -euo pipefail

die() {
  echo "antenna_gds_selftest: $*" >&2
  exit 1
}

[ $# -eq 1 ] || die "usage: antenna_gds_selftest.sh OUT"
scripts=$(cd "$(dirname "$0")" && pwd)
[ -n "${PYTHON_EXE:-}" ] || die "PYTHON_EXE is not set"
mkdir -p "$1"
out=$(cd "$1" && pwd)
rm -rf "$out"/*
"$PYTHON_EXE" "$scripts/antenna_gds_probe.py" "$out" > "$out/probe.log" 2>&1 \
  || { cat "$out/probe.log" >&2; die "the probe layouts were not written"; }

failed=0
for case in wire diode upper; do
  want_status=1 want_count=1
  [ "$case" = diode ] && want_status=0 want_count=0
  status=0
  ANTENNA_THREADS=1 ANTENNA_TOPCELL=antenna_probe ANTENNA_FRACTION=1 \
    "$scripts/antenna_gds.sh" "probe-$case" "$out/$case.gds" "$out/$case" > "$out/$case.log" 2>&1 || status=$?
  report=$out/$case/antenna.txt
  count=$(sed -n "s/^antenna_gds probe-$case: \([0-9][0-9]*\) violations\$/\1/p" "$report" 2>/dev/null || true)
  line=$(grep -c '^over met3  ratio    1941.33 limit    400.00 at      0.675      0.560 .* sky130_fd_sc_hd__inv_1 A$' "$report" 2>/dev/null || true)
  want_line=$want_count
  if [ "$status" = "$want_status" ] && [ "${count:-none}" = "$want_count" ] && [ "${line:-0}" = "$want_line" ]; then
    echo "antenna_gds_selftest: $case exit $status, $count violations, as expected"
  else
    echo "antenna_gds_selftest: $case exit $status, ${count:-no} violations, ${line:-0} met3 lines at the inverter's gate; expected exit $want_status, $want_count and $want_line ($out/$case.log)" >&2
    failed=1
  fi
done
[ "$failed" -eq 0 ] || die "the check did not give the expected results on its probe layouts"
echo "antenna_gds_selftest: PASS, the check fails on the wire alone and on the diode joined through met4, passes with the diode at met1"
