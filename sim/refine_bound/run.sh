#!/usr/bin/env bash
# run.sh OUT_DIR [DEPTH] [RANDOM_DECISIONS] [PORT]
# The refinement latency bound of the decision port and the refinement unit, at three and four cancellers, over
# every stream of up to DEPTH decisions and a random stream. PORT replaces rtl/top/decision_port.sv, to show
# the check failing on another port.
set -uo pipefail
out=$1
depth=${2:-4}
random=${3:-200000}
root=$(cd "$(dirname "$0")/../.." && pwd)
port=${4:-$root/rtl/top/decision_port.sv}
mkdir -p "$out"
status=0
for tool in verilator make g++; do
  command -v "$tool" > /dev/null || { echo "FAIL refine-bound: no $tool"; exit 1; }
done
for count in 3 4; do
  dir=$out/$count
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "s/^\( *localparam int NUM_CANCELLERS = \)[0-9]*;/\1$count;/" "$root/rtl/nbis_pkg.sv" > "$dir/nbis_pkg.sv"
  if ! grep -q "^ *localparam int NUM_CANCELLERS = $count;" "$dir/nbis_pkg.sv"; then
    echo "FAIL refine-bound at $count cancellers: no NUM_CANCELLERS line in rtl/nbis_pkg.sv"
    status=1
    continue
  fi
  if ! verilator --cc --exe --build -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$dir/obj" \
       --top-module refine_bound_harness -GCANCELLERS=$count -o bound "$dir/nbis_pkg.sv" "$port" \
       "$root/rtl/excise/multiply_add.sv" "$root/rtl/excise/refine.sv" "$root/sim/refine_bound/harness.sv" \
       "$root/sim/refine_bound/bound.cpp" > "$dir/build.log" 2>&1; then
    echo "FAIL refine-bound at $count cancellers: build, log $dir/build.log"
    status=1
    continue
  fi
  "$dir/obj/bound" "$depth" "$random" "$count" > "$dir/bound.log" 2>&1
  result=$?
  if [ $result -eq 0 ] && [ "$(tail -n 1 "$dir/bound.log")" = "BOUND PASS" ]; then
    echo "PASS refine-bound at $count cancellers: $(grep -E '^(exhaustive|random|REFINE)' "$dir/bound.log" | sed 's/ (.*)//' | tr '\n' ';' | sed 's/;$//')"
  else
    echo "FAIL refine-bound at $count cancellers: $(grep -m1 -E '^FAIL|^BOUND FAIL' "$dir/bound.log"), log $dir/bound.log"
    status=1
  fi
done
exit $status
