#!/usr/bin/env bash
# timing_models.sh VIEWS SRAM_LIBERTY
# Liberty models of nbis for each mode and corner, measured on the flat
# netlists and SPEF of VIEWS by sta/timing_model.tcl, written into VIEWS/nbis.
set -euo pipefail

die() {
  echo "timing_models: $*" >&2
  exit 1
}

[ $# -eq 2 ] || die "usage: timing_models.sh VIEWS SRAM_LIBERTY"
[ -d "$1" ] || die "views folder $1 does not exist"
[ -d "$2" ] || die "SRAM Liberty folder $2 does not exist"
views=$(cd "$1" && pwd)
srams=$(cd "$2" && pwd)
repo=$(cd "$(dirname "$0")/.." && pwd)
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT is not set"
for tool in sta openroad; do
  command -v $tool > /dev/null || die "tool '$tool' not found"
done

# sessions side by side, one thread each
sessions=${NBIS_MODEL_SESSIONS:-4}
[[ $sessions =~ ^[1-9][0-9]*$ ]] || die "NBIS_MODEL_SESSIONS must be a positive count"

models=("func ss" "func tt" "func ff" "shift ss" "shift ff")
declare -A view=([ss]=slow [tt]=typical [ff]=fast)
declare -A extraction=([ss]=ss_100C_1v60 [tt]=tt_025C_1v80 [ff]=ff_n40C_1v95)
cell_libraries=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
macros=(sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8)

# inputs
needed=("$views/nbis/nbis_hierarchical.v" "$views/nbis/nbis.lef")
for model in "${models[@]}"; do
  read -r mode corner <<< "$model"
  needed+=("$views/nbis/nbis.$mode.sdc" "$cell_libraries/sky130_fd_sc_hd__${extraction[$corner]}.lib")
  for level in nbis detect excise; do
    needed+=("$views/$level/${level}_${extraction[$corner]}.spef")
  done
  for macro in "${macros[@]}"; do
    needed+=("$srams/${macro}_${view[$corner]}.lib")
  done
done
missing=0
for file in $(printf '%s\n' "${needed[@]}" | sort -u); do
  [ -s "$file" ] || { echo "timing_models: missing $file" >&2; missing=1; }
done
[ "$missing" -eq 0 ] || die "inputs missing"

logs=$views/logs/timing_models
rm -rf "$logs"
mkdir -p "$logs"
for model in "${models[@]}"; do
  read -r mode corner <<< "$model"
  rm -f "$views/nbis/nbis_${mode}_${view[$corner]}.lib"
done

# a session for each point of the load axis, and then one a model at the
# constraints' own output load, which reads the other points' tables and
# writes the Liberty file
loads=(0.0005 0.0015 0.004 0.01 0.02 0.04 0.1 0.3)
own_load=0.02
run() {
  local mode=$1 corner=$2 load=$3 name=$1_$2_$3 start status=0
  local library=()
  if [ "$load" = "$own_load" ]; then
    name=${mode}_$corner
    library=(MODEL_LIBRARY="$views/nbis/nbis_${mode}_${view[$corner]}.lib")
  fi
  start=$(date +%s)
  env MODEL_VIEWS="$views" MODEL_SRAMS="$srams" MODEL_MODE="$mode" MODEL_CORNER="$corner" MODEL_LOGS="$logs" \
    MODEL_LOAD="$load" MODEL_LOADS="${loads[*]}" "${library[@]}" \
    sta -no_init -no_splash -threads 1 -exit "$repo/sta/timing_model.tcl" > "$logs/$name.log" 2>&1 || status=$?
  echo "$status $(($(date +%s) - start))" > "$logs/$name.status"
}

queue() {
  while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
    wait -n || true
  done
  run "$@" &
}

echo "timing_models: ${#models[@]} models over ${#loads[@]} loads, $sessions sessions side by side"
for model in "${models[@]}"; do
  for load in "${loads[@]}"; do
    [ "$load" = "$own_load" ] || queue $model "$load"
  done
done
wait
loads_failed=0
for status in "$logs"/*.status; do
  read -r code _ < "$status"
  [ "$code" -eq 0 ] || loads_failed=1
done
if [ "$loads_failed" -eq 0 ]; then
  for model in "${models[@]}"; do
    queue $model "$own_load"
  done
  wait
fi

# only the antenna diodes that the SPEF carries and the netlists leave out
# may be reported, and only with them may loads lie outside an RC network
diodes='^Warning (1648: \S+ line [0-9]+, instance ANTENNA_(PORT_)?[0-9]+:DIODE|1650: \S+ line [0-9]+, net ANTENNA_[0-9]+) not found\.$'
failed=0
names=()
for model in "${models[@]}"; do
  read -r mode corner <<< "$model"
  for load in "${loads[@]}"; do
    [ "$load" = "$own_load" ] || names+=("${mode}_${corner}_$load")
  done
  names+=("${mode}_$corner")
done
for name in "${names[@]}"; do
  log=$logs/$name.log
  model=${name//_/ }
  if [ ! -s "$logs/$name.status" ]; then
    echo "timing_models: the $model session left no status, $log" >&2
    failed=1
    continue
  fi
  read -r status seconds < "$logs/$name.status"
  echo "timing_models: $model took $seconds s"
  if [ "$status" -ne 0 ]; then
    grep -E '^Error' "$log" >&2 || tail -5 "$log" >&2
    echo "timing_models: the $model session failed, $log" >&2
    failed=1
    continue
  fi
  unexpected=$(grep -E '^(Error|Warning)' "$log" | grep -cvE "$diodes" || true)
  if [ "$unexpected" -ne 0 ]; then
    grep -E '^(Error|Warning)' "$log" | grep -vE "$diodes" | sed -n 1,5p >&2 || true
    echo "timing_models: the $model session reported $unexpected errors or warnings, $log" >&2
    failed=1
  fi
  if [[ $name =~ ^[a-z]+_[a-z]+$ ]]; then
    grep -q '^model: ' "$log" || { echo "timing_models: the $model session did not read its model back, $log" >&2; failed=1; }
  fi
  partial=$(awk '/^annotation: / { print $2 }' "$log")
  if [ -z "$partial" ]; then
    echo "timing_models: the $model session reported no annotation count, $log" >&2
    failed=1
  elif [ "$partial" -gt 0 ] && ! grep -qE "$diodes" "$log"; then
    echo "timing_models: $partial drivers of the $model session are partly annotated with no antenna diode missing, $log" >&2
    failed=1
  fi
  grep -E '^(annotation|constraints|load [0-9.]+|clock-to-output|checks|model): ' "$log"
done
[ "$failed" -eq 0 ] || die "a session failed"

# every model read by plain sta and openroad sessions without a warning, one
# model a session, since a timer compares the arcs of cells of one name
# across the libraries it has read
for model in "${models[@]}"; do
  read -r mode corner <<< "$model"
  library=$views/nbis/nbis_${mode}_${view[$corner]}.lib
  for tool in sta openroad; do
    name=read_${mode}_${corner}_$tool
    echo "read_liberty $library" > "$logs/$name.tcl"
    $tool -no_init -no_splash -threads 1 -exit "$logs/$name.tcl" > "$logs/$name.log" 2>&1 \
      || { tail -5 "$logs/$name.log" >&2; die "$tool failed to read $library, $logs/$name.log"; }
    if [ -s "$logs/$name.log" ]; then
      sed -n 1,5p "$logs/$name.log" >&2
      die "$tool printed the lines above on reading $library, $logs/$name.log"
    fi
  done
done
echo "timing_models: ${#models[@]} models in $views/nbis, each read by sta and openroad without a message"
