#!/usr/bin/env bash
# views_sdc.sh FLOW_SDC OUT
# The constraints that a partition's timing views and clock latencies are
# written with, from the flow's constraints of the database they read:
# - without the ports' driving cells, which write_timing_model would count
#   into every arc of the clock port
# - with test_mode held at 0. The flow leaves it free so that scan paths get
#   hold repair, but a view has one arc for each pair of pins and keeps the
#   worst: with test_mode free, the reset bypass's test path (bounded at 12 ns
#   inside the partition) became a setup arc at core_rst_n of several
#   nanoseconds, which the top then timed in func mode, where that path does
#   not exist. scan_en stays free, so the scan paths keep their arcs. The
#   test-mode reset path across the boundary is timed in flat timing, with the
#   whole netlist and the modes' own constraints.
set -euo pipefail
in=$1
out=$2
grep -q 'get_ports.*test_mode' "$in" || { echo "$in: no test_mode port constrained"; exit 1; }
{
  grep -v '^set_driving_cell ' "$in"
  echo "# held for the timing views (scripts/views_sdc.sh)"
  echo "set_case_analysis 0 [get_ports test_mode]"
} > "$out.tmp"
mv "$out.tmp" "$out"
