#!/usr/bin/env bash
# run.sh OUT_DIR
set -uo pipefail
out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"
status=0

pass() { echo "PASS $*"; }
fail() { echo "FAIL $*"; status=1; }

for tool in python3 yosys verilator make; do
  command -v "$tool" > /dev/null || { echo "FAIL cancellers-check: no $tool"; exit 1; }
done
libs=$PDK_ROOT/sky130A/libs.ref
liberty="$libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  $libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
cells="$libs/sky130_fd_sc_hd/verilog/primitives.v $libs/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
for file in rtl/nbis_pkg.sv designs/nbis.json tb/nbis_tb.sv $liberty $cells; do
  [ -f "$file" ] || { echo "FAIL cancellers-check: no file $file"; exit 1; }
done
sources=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/nbis.json'))['files'] if f != 'rtl/nbis_pkg.sv'))") || {
  echo "FAIL cancellers-check: design file list"
  exit 1
}

# run-time copies of the package, one for each count
package() {
  mkdir -p "$out/$1"
  sed "s/^\( *localparam int NUM_CANCELLERS = \)[0-9]*;/\1$1;/" rtl/nbis_pkg.sv > "$out/$1/nbis_pkg.sv"
  grep -q "^ *localparam int NUM_CANCELLERS = $1;" "$out/$1/nbis_pkg.sv"
}

# elaboration by the synthesis front end: 3 and 4 are built, 5 and 6 must stop at the check in excise
for count in 3 4 5 6; do
  if ! package "$count"; then
    fail "elaboration at $count cancellers: no NUM_CANCELLERS line in rtl/nbis_pkg.sv"
    continue
  fi
  log=$out/$count/elaborate.log
  yosys -q -l "$log" -p "read_liberty -lib $(echo $liberty); read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top nbis $out/$count/nbis_pkg.sv $sources; hierarchy -check -top nbis" > /dev/null 2>&1
  result=$?
  message=$(grep -E -A1 "excise/excise\.sv:[0-9]+:[0-9]+: error:" "$log" | grep -m1 NUM_CANCELLERS)
  if [ "$count" -le 4 ]; then
    if [ $result -eq 0 ]; then
      pass "elaboration at $count cancellers"
    else
      fail "elaboration at $count cancellers: $(grep -m1 -i error "$log"), log $log"
    fi
  elif [ $result -ne 0 ] && [ -n "$message" ]; then
    pass "elaboration at $count cancellers rejected: $(echo $message)"
  elif [ $result -eq 0 ]; then
    fail "elaboration at $count cancellers accepted, expected the NUM_CANCELLERS error of excise, log $log"
  else
    fail "elaboration at $count cancellers failed without the NUM_CANCELLERS error of excise: $(grep -m1 -i error "$log"), log $log"
  fi
done

# the bench's latency and back-to-back runs at four cancellers
count=4
bench=$out/bench$count
rm -rf "$bench"
mkdir -p "$bench"
if ! package "$count"; then
  fail "bench at $count cancellers: no NUM_CANCELLERS line in rtl/nbis_pkg.sv"
elif ! sim/common/sram_models.sh "$bench/models" > "$bench/models.log" 2>&1; then
  fail "bench at $count cancellers: $(tail -1 "$bench/models.log")"
else
  # the initial blocks of the bench make one very large function, which takes hours to compile with optimization
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$bench/obj" --top-module nbis_tb -o bench \
    "$bench/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$bench/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" $cells \
    "$out/$count/nbis_pkg.sv" $sources tb/nbis_tb.sv > "$bench/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$bench/obj/bench" ]; then
    fail "bench at $count cancellers: bench build, log $bench/build.log"
  else
    for test in latency backtoback; do
      log=$bench/$test.log
      "$bench/obj/bench" +verilator+seed+1 +test=$test +period_ns=12 > "$log" 2>&1
      result=$?
      summary=$(grep -m1 "REFINE_CYCLES read up to" "$log" | sed 's/^\[[^]]*\] //')
      if [ $result -eq 0 ] && [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" -eq 1 ] \
         && ! grep -q -E '^BENCH FAIL|^ERROR|%Error|Assertion failed' "$log"; then
        pass "$test run at $count cancellers: $summary"
      else
        fail "$test run at $count cancellers: $(grep -m1 -E '^ERROR|%Error|Assertion failed|^BENCH FAIL' "$log"), log $log"
      fi
    done
  fi
fi

exit $status
