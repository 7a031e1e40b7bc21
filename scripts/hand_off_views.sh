#!/usr/bin/env bash
# hand_off_views.sh [--signoff LEVEL=DIR]... OUT LEVEL...
# Views of each level for the chip team, from the final databases under
# NBIS_VIEWS_ROOT (this repository by default) and the sign-off extraction in
# DIR/parasitics (NBIS_VIEWS_ROOT/build/signoff/LEVEL by default).
set -euo pipefail

die() {
  echo "hand_off_views: $*" >&2
  exit 1
}

usage() {
  die "usage: hand_off_views.sh [--signoff LEVEL=DIR]... OUT LEVEL..."
}

repo=$(cd "$(dirname "$0")/.." && pwd)
root=${NBIS_VIEWS_ROOT:-$repo}
[ -d "$root" ] || die "NBIS_VIEWS_ROOT $root is not a folder"
root=$(cd "$root" && pwd)
threads=${NBIS_VIEWS_THREADS:-4}
[ -n "${PDK_ROOT:-}" ] || die "PDK_ROOT is not set"

declare -A signoff=()
while [ $# -gt 0 ]; do
  case $1 in
    --signoff)
      [ $# -ge 2 ] && [[ $2 == ?*=?* ]] || usage
      [ -d "${2#*=}" ] || die "sign-off folder ${2#*=} of ${2%%=*} does not exist"
      signoff[${2%%=*}]=$(cd "${2#*=}" && pwd)
      shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 2 ] || usage
mkdir -p "$1"
out=$(cd "$1" && pwd)
shift
levels=("$@")

top=nbis
partitions=(detect excise)
modes=(func shift capture)
corners=(slow typical fast)
declare -A extraction=([slow]=ss_100C_1v60 [typical]=tt_025C_1v80 [fast]=ff_n40C_1v95)
cell_libraries=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
sram_gds=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds

final() {
  echo "$root/build/flow/$1/results/sky130hd/$1/eco/6_final.$2"
}

abstract() {
  echo "$root/build/flow/$1/abstract"
}

parasitics() {
  echo "${signoff[$1]:-$root/build/signoff/$1}/parasitics/${extraction[$2]}.spef"
}

for level in "${levels[@]}"; do
  [ "$level" = "$top" ] || [[ " ${partitions[*]} " == *" $level "* ]] || die "unknown level $level"
done
for level in "${!signoff[@]}"; do
  [[ " ${levels[*]} " == *" $level "* ]] || die "--signoff names $level, which is not among the levels"
done
if [[ " ${levels[*]} " != *" $top "* ]]; then
  top=""
fi
for level in ${top:+"${partitions[@]}"}; do
  [[ " ${levels[*]} " == *" $level "* ]] || die "the views of $top need those of $level, which is not among the levels"
done

# the previous run's views and manifest go first, so that a failed run
# leaves no manifest behind
rm -f "$out/manifest.tsv"
for level in "${levels[@]}"; do
  rm -rf "${out:?}/$level"
  mkdir -p "$out/$level"
done
rm -rf "$out/logs"
mkdir -p "$out/logs"
cd "$out"
echo "hand_off_views: inputs from $root, views in $out"

record() {
  printf '%s\t%s\t%s\t%s\t%s\n' "$@" >> logs/manifest.rows
}

step() {
  step_name=$1
  step_start=$(date +%s.%N)
  echo "hand_off_views: $step_name"
}

step_end() {
  local seconds
  seconds=$(awk -v start="$step_start" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }')
  printf '%s\t%s\n' "$step_name" "$seconds" >> logs/steps.tsv
  echo "hand_off_views: $step_name took $seconds s"
}

# an openroad session whose log shows no timer warning and no error, save
# the warning numbers that a third argument lists (1010 or 1010|1011)
session() {
  local name=$1 allowed=${3:-none}
  openroad -exit -no_init -no_splash -threads "${2:-$threads}" "logs/$name.tcl" > "logs/$name.log" 2>&1 \
    || { tail -20 "logs/$name.log" >&2; die "openroad session $name failed, logs/$name.log"; }
  if grep -E '^\[(WARNING STA|ERROR)' "logs/$name.log" | grep -vE "^\[WARNING STA-($allowed)\]" >&2; then
    die "openroad session $name reported the lines above, logs/$name.log"
  fi
}

# the same in OpenSTA alone, whose messages begin 'Warning' or 'Error'
sta_session() {
  local name=$1 allowed=${3:-none}
  sta -no_init -exit -threads "${2:-$threads}" "logs/$name.tcl" > "logs/$name.log" 2>&1 \
    || { tail -20 "logs/$name.log" >&2; die "sta session $name failed, logs/$name.log"; }
  if grep -E '^(Warning|Error)' "logs/$name.log" | grep -vE "^Warning ($allowed):" >&2; then
    die "sta session $name reported the lines above, logs/$name.log"
  fi
}

# a command in the background, at most THREADS at once, with its output in
# logs/NAME.out and its exit status in logs/NAME.status, which settle reads
# once all have ended
spawned=()
spawn() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n || true
  done
  rm -f "logs/$name.status"
  ( set +e; ( "$@" ) > "logs/$name.out" 2>&1; echo $? > "logs/$name.status" ) &
  spawned+=("$name")
}

settle() {
  local name failed=0
  wait
  for name in "${spawned[@]}"; do
    if [ "$(cat "logs/$name.status" 2>/dev/null)" != 0 ]; then
      tail -20 "logs/$name.out" >&2
      failed=1
    fi
  done
  spawned=()
  [ "$failed" -eq 0 ] || die "$1"
}

# inputs
step inputs
needed=()
for level in "${levels[@]}"; do
  needed+=("$(final "$level" v)" "$(final "$level" odb)")
  for mode in "${modes[@]}"; do
    needed+=("$repo/constraints/$level/$mode.sdc")
  done
  for corner in "${corners[@]}"; do
    needed+=("$(parasitics "$level" "$corner")")
  done
done
for level in "${partitions[@]}"; do
  [ -n "$top" ] || [[ " ${levels[*]} " == *" $level "* ]] || continue
  needed+=("$(final "$level" v)" "$(abstract "$level")/$level.lef")
  for corner in "${corners[@]}"; do
    needed+=("$(abstract "$level")/${level}_$corner.lib")
  done
  [ -z "$top" ] || needed+=("$(final "$level" gds)")
done
merge_log=$root/build/flow/$top/logs/sky130hd/$top/eco/6_1_merge.log
[ -z "$top" ] || needed+=("$(final $top gds)" "$merge_log")
for corner in "${corners[@]}"; do
  needed+=("$cell_libraries/sky130_fd_sc_hd__${extraction[$corner]}.lib")
done
missing=0
for file in "${needed[@]}"; do
  [ -s "$file" ] || { echo "hand_off_views: missing $file" >&2; missing=1; }
done
[ "$missing" -eq 0 ] || die "inputs missing"
for script in views_gds.py views_lef_pins.py views_netlist_check.py views_sdc_timing.tcl; do
  [ -s "$repo/scripts/$script" ] || die "missing $repo/scripts/$script"
done
for tool in openroad sta yosys "${PYTHON_EXE:-}"; do
  command -v "$tool" > /dev/null || die "tool '$tool' not found (PYTHON_EXE must name a python with the klayout module)"
done

# SRAM macros in every level's netlist, with their run-time views
srams=$(for level in "${levels[@]}" ${top:+"${partitions[@]}"}; do grep -ohE '^ *sky130_sram_[a-z0-9_]+ ' "$(final "$level" v)" || true; done | tr -d ' ' | sort -u)
[ -n "$srams" ] || die "no SRAM instance found in the netlists"
for macro in $srams; do
  for file in "$root/build/platform/sram/$macro.lef" "$sram_gds/$macro.gds" \
    "$root/build/platform/sram/${macro}_slow.lib" "$root/build/platform/sram/${macro}_typical.lib" \
    "$root/build/platform/sram/${macro}_fast.lib"; do
    [ -s "$file" ] || die "missing $file"
  done
done
step_end

# netlists
# the flow's 6_final.v leaves out every physical-only cell, the antenna diodes
# too, although the extraction connects them, so the views keep the diodes and
# leave out fill, tap and decap cells only
step netlists
for level in "${levels[@]}"; do
  cat > logs/${level}_netlist.tcl <<EOF
read_db $(final "$level" odb)
set removed {}
set antennas {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set type [\$master getType]
    if {\$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* \$type] || [string match *__decap_* [\$master getName]]} {
      lappend removed [\$master getName]
    } elseif {\$type eq "CORE_ANTENNACELL"} {
      lappend antennas [\$master getName]
    }
  }
}
set diodes 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[\$instance getMaster] getName] in \$antennas} {
    incr diodes
  }
}
puts "antenna masters: [join \$antennas ,]"
puts "diodes: \$diodes"
write_verilog -remove_cells \$removed $level/$level.v
EOF
  session ${level}_netlist
  masters=$(awk '/^antenna masters: / { print $3 }' logs/${level}_netlist.log)
  diodes=$(awk '/^diodes: / { print $2 }' logs/${level}_netlist.log)
  [ -n "$masters" ] && [ -n "$diodes" ] || die "logs/${level}_netlist.log names no antenna master or diode count"
  spefs=()
  for corner in "${corners[@]}"; do
    spefs+=("$(parasitics "$level" "$corner")")
  done
  "$PYTHON_EXE" "$repo/scripts/views_netlist_check.py" "$level/$level.v" "$(final "$level" v)" "$diodes" "$masters" "${spefs[@]}" \
    > logs/${level}_netlist_check.log 2>&1 || { cat logs/${level}_netlist_check.log >&2; die "$level.v is not the flow's netlist with its diodes"; }
  cat logs/${level}_netlist_check.log
  record netlist "$level" - "$level/$level.v" \
    "openroad -exit -no_init -threads $threads logs/${level}_netlist.tcl (write_verilog without fill, tap and decap cells; against $(final "$level" v) by scripts/views_netlist_check.py, logs/${level}_netlist_check.log)"
done
if [ -n "$top" ]; then
  netlists=("$top/$top.v")
  for level in "${partitions[@]}"; do
    netlists+=("$level/$level.v")
  done
  cat "${netlists[@]}" > $top/${top}_hierarchical.v

  # every instance must find its module and every connection its port
  libraries=$cell_libraries/sky130_fd_sc_hd__tt_025C_1v80.lib
  for macro in $srams; do
    libraries="$libraries $root/build/platform/sram/${macro}_typical.lib"
  done
  yosys -p "read_liberty -lib $libraries; read_verilog $top/${top}_hierarchical.v; hierarchy -check -top $top" \
    > logs/hierarchical_netlist.log 2>&1 \
    || { grep -m5 ERROR logs/hierarchical_netlist.log >&2 || tail -5 logs/hierarchical_netlist.log >&2; die "hierarchical netlist does not link"; }
  if grep -i 'warning' logs/hierarchical_netlist.log >&2; then
    die "hierarchical netlist links with the warnings above"
  fi
  for level in "${partitions[@]}"; do
    grep -q "^Used module: *\\\\$level\$" logs/hierarchical_netlist.log || die "$top does not instantiate $level in the hierarchical netlist"
  done
  record netlist $top hierarchical $top/${top}_hierarchical.v \
    "cat ${netlists[*]} (linked by yosys hierarchy -check, logs/hierarchical_netlist.log; read flat with the SPEF, logs/flat_read_*.log)"
fi
step_end

# check that a level's drivers with loads all have parasitics, in a session
# that has read the SPEF
cat > logs/annotation.tcl <<'EOF'
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {[regexp -all {Found [0-9]+ (partially )?unannotated drivers} $report] != 2} {
    error "report_parasitic_annotation gave no counts:\n$report"
  }
  set loaded {}
  set count 0
  foreach line [split $report "\n"] {
    if {![regexp {^ +(\S+)} $line -> name]} continue
    incr count
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name not found in the network"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {$other ne $pin && [$other is_load]} {
        lappend loaded $name
        break
      }
    }
    $pins finish
  }
  if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads have no parasitics, first [lrange $loaded 0 9]"
  }
  puts "annotation: $count unannotated drivers, none with loads"
}
EOF

# parasitics
step parasitics
for level in "${levels[@]}"; do
  level_srams=$(grep -ohE '^ *sky130_sram_[a-z0-9_]+ ' "$(final "$level" v)" | tr -d ' ' | sort -u || true)
  for corner in "${corners[@]}"; do
    spef=$(parasitics "$level" "$corner")
    head -3 "$spef" | grep "^\*DESIGN \"$level\"" >/dev/null || die "$spef is not an extraction of $level"
    cp "$spef" "$level/${level}_${extraction[$corner]}.spef"
    record spef "$level" "${extraction[$corner]}" "$level/${level}_${extraction[$corner]}.spef" "cp $spef"

    # the top's extraction is read by its Liberty sessions
    [ "$level" != "$top" ] || continue
    {
      echo "source logs/annotation.tcl"
      echo "read_liberty $cell_libraries/sky130_fd_sc_hd__${extraction[$corner]}.lib"
      for macro in $level_srams; do
        echo "read_liberty $root/build/platform/sram/${macro}_$corner.lib"
      done
      echo "read_db $(final "$level" odb)"
      echo "read_spef $level/${level}_${extraction[$corner]}.spef"
      echo "check_annotation"
    } > "logs/${level}_parasitics_$corner.tcl"
    session "${level}_parasitics_$corner"
  done
done
step_end

# flat read
# the hierarchical netlist with each level's SPEF of a corner, a partition's
# on its instance, must find every pin and net that the files name
if [ -n "$top" ]; then
  step "flat read"
  instances=()
  for level in "${partitions[@]}"; do
    instance=$(awk -v cell="$level" '$1 == cell { print $2 }' $top/$top.v)
    [ "$(wc -w <<< "$instance")" -eq 1 ] || die "$top.v places $level other than once"
    instances+=("$instance")
  done
  for corner in "${corners[@]}"; do
    {
      echo "source logs/annotation.tcl"
      echo "read_liberty $cell_libraries/sky130_fd_sc_hd__${extraction[$corner]}.lib"
      for macro in $srams; do
        echo "read_liberty $root/build/platform/sram/${macro}_$corner.lib"
      done
      echo "read_verilog $top/${top}_hierarchical.v"
      echo "link_design -no_black_boxes $top"
      echo "read_spef $top/${top}_${extraction[$corner]}.spef"
      for index in "${!partitions[@]}"; do
        echo "read_spef -path ${instances[$index]} ${partitions[$index]}/${partitions[$index]}_${extraction[$corner]}.spef"
      done
      echo "check_annotation"
    } > logs/flat_read_$corner.tcl
    spawn flat_read_$corner sta_session flat_read_$corner 1
  done
  settle "the flat read of the netlists and SPEF failed"
  for corner in "${corners[@]}"; do
    echo "flat read $corner: $(grep '^annotation: ' logs/flat_read_$corner.log)"
  done
  step_end
fi

# partition abstracts
step abstracts
for level in "${levels[@]}"; do
  [ "$level" != "$top" ] || continue
  cp "$(abstract "$level")/$level.lef" "$level/$level.lef"
  record lef "$level" - "$level/$level.lef" "cp $(abstract "$level")/$level.lef"
  for corner in "${corners[@]}"; do
    cp "$(abstract "$level")/${level}_$corner.lib" "$level/${level}_$corner.lib"
    record liberty "$level" "${extraction[$corner]}" "$level/${level}_$corner.lib" "cp $(abstract "$level")/${level}_$corner.lib"
  done
done
step_end

# constraints
# each mode's SDC is read with the sign-off tool's arrival helper on the final
# layout with ss, tt and ff loaded together, and written back by write_sdc.
# The helper then picks the register whose clock arrival lies nearest the mean
# at all three corners, so one file serves every corner, and each port budget
# counts from that register's clock pin by -reference_pin.
step constraints

srams_of() {
  grep -ohE '^ *sky130_sram_[a-z0-9_]+ ' "$(final "$1" v)" | tr -d ' ' | sort -u || true
}

corner_libraries() {
  local corner macro block
  for corner in "${corners[@]}"; do
    echo "read_liberty -corner $corner $cell_libraries/sky130_fd_sc_hd__${extraction[$corner]}.lib"
    for macro in $(srams_of "$1"); do
      echo "read_liberty -corner $corner $root/build/platform/sram/${macro}_$corner.lib"
    done
    if [ "$1" = "$top" ]; then
      for block in "${partitions[@]}"; do
        echo "read_liberty -corner $corner $(abstract "$block")/${block}_$corner.lib"
      done
    fi
  done
}

corner_parasitics() {
  local corner
  for corner in "${corners[@]}"; do
    echo "read_spef -corner $corner $1/${1}_${extraction[$corner]}.spef"
  done
}

sdc_view() {
  local level=$1 mode=$2
  {
    echo "source $repo/scripts/views_sdc_timing.tcl"
    echo "define_corners ${corners[*]}"
    corner_libraries "$level"
    echo "read_db $(final "$level" odb)"
    corner_parasitics "$level"
    echo "set ::clock_tree_built 1"
    echo "cd $repo"
    echo "source constraints/$level/$mode.sdc"
    echo "cd $out"
    echo 'foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }'
    # read again, since after the helper's first arrival query the timer
    # keeps reduced nets that a later set_load does not reach
    corner_parasitics "$level"
    echo "write_sdc -no_timestamp -digits 6 logs/$level.$mode.written.sdc"
    echo 'foreach key [lsort [array names ::clock_arrival::chosen]] { puts "reference: $key" }'
    echo "write_timing_figures logs/$level.$mode.figures"
  } > logs/${level}_${mode}_sdc.tcl
  # the timer warns (1010) on paths between clocks without a common period,
  # which only the crossings' set_max_delay bounds
  session ${level}_${mode}_sdc 1 1010

  # write_sdc names each library cell with the library that the session read,
  # here the SRAM views renamed for each corner, so the library becomes * as in
  # the source and each derate is kept once
  {
    echo "# written by write_sdc from constraints/$level/$mode.sdc on the final layout of $level (scripts/hand_off_views.sh)"
    awk '/get_lib_cells \{/ { sub(/get_lib_cells \{[^\/}]*\//, "get_lib_cells {*/"); if (seen[$0]++) next } { print }' \
      logs/$level.$mode.written.sdc
  } > $level/$level.$mode.sdc
  if grep -nE '^[[:space:]]*source|/opt/|at_mean_arrival|clock_arrival' $level/$level.$mode.sdc >&2; then
    die "$level.$mode.sdc still needs the sign-off tool"
  fi
  if grep -n 'get_lib_cells {[^*]' $level/$level.$mode.sdc >&2; then
    die "$level.$mode.sdc names a library of this session"
  fi

  # the written file alone, in OpenSTA on the level's netlist, must time as
  # the source did
  {
    echo "source $repo/scripts/views_sdc_timing.tcl"
    echo "define_corners ${corners[*]}"
    corner_libraries "$level"
    echo "read_verilog $level/$level.v"
    echo "link_design -no_black_boxes $level"
    corner_parasitics "$level"
    echo "read_sdc $level/$level.$mode.sdc"
    echo "compare_timing_figures logs/$level.$mode.figures"
  } > logs/${level}_${mode}_sdc_check.tcl
  sta_session ${level}_${mode}_sdc_check 1 1010
}

for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    spawn ${level}_${mode}_sdc_view sdc_view "$level" "$mode"
  done
done
settle "an SDC view failed, see above"
for level in "${levels[@]}"; do
  for mode in "${modes[@]}"; do
    echo "$level $mode: $(grep '^compared: ' logs/${level}_${mode}_sdc_check.log)"
    record sdc "$level" "$mode" "$level/$level.$mode.sdc" \
      "openroad -exit -no_init -threads 1 logs/${level}_${mode}_sdc.tcl (write_sdc from $repo/constraints/$level/$mode.sdc; timed alone in sta by logs/${level}_${mode}_sdc_check.tcl)"
  done
done
step_end

# top layout
if [ -n "$top" ]; then
  step gds
  # the flow's merge adds each source's cells to those read before, so a cell
  # that several sources define (the standard cells and SRAMs inside the
  # partitions' layouts and in their own) holds the shapes of every
  # definition. The view reads the sources again over the flow's layout, each
  # replacing the cells it defines, the partitions first, then the SRAMs and
  # then the cell library, so every cell keeps one copy of its own shapes.
  merged=$(awk -F '\t' '/^\t/ { print $2 }' "$merge_log" | xargs -r realpath -m)
  sources=()
  resolved=()
  cell_gds=()
  for file in $(for level in "${partitions[@]}"; do final "$level" gds; done) $(for macro in $srams; do echo "$sram_gds/$macro.gds"; done); do
    grep -qxF "$(realpath -m "$file")" <<< "$merged" || die "$merge_log does not list $file"
    sources+=("$file")
    resolved+=("$(realpath -m "$file")")
  done
  for file in $merged; do
    [[ " ${resolved[*]} " == *" $file "* ]] && continue
    [ -s "$file" ] || die "missing $file, which $merge_log lists"
    cell_gds+=("$file")
  done
  [ "${#cell_gds[@]}" -gt 0 ] || die "$merge_log lists no cell library"
  sources+=("${cell_gds[@]}")
  "$PYTHON_EXE" "$repo/scripts/views_gds.py" merge $top/$top.gds "$(final $top gds)" $top "${sources[@]}" > logs/gds_merge.log 2>&1 \
    || { cat logs/gds_merge.log >&2; die "the merge of $top.gds failed"; }

  # each partition and SRAM is placed as often as the netlists say, spans its
  # LEF outline, and it and every cell below it carry the geometry of its own
  # GDS
  expected=()
  for level in "${partitions[@]}"; do
    count=$(grep -cE "^ *$level " "$(final $top v)" || true)
    expected+=("$level:$count:$(final "$level" gds):$(abstract "$level")/$level.lef")
  done
  for macro in $srams; do
    count=$(grep -cE "^ *$macro " "$(final $top v)" || true)
    for level in "${partitions[@]}"; do
      count=$((count + $(grep -cE "^ *$macro " "$(final "$level" v)" || true)))
    done
    expected+=("$macro:$count:$sram_gds/$macro.gds:$root/build/platform/sram/$macro.lef")
  done
  cat > logs/gds_check.py <<'EOF'
import re
import sys

import klayout.db as db


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def content(layout, indexes, cell, key):
    if key not in indexes:
        return db.Region(), set(), 0
    shapes = cell.shapes(indexes[key])
    texts = {(shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts)}
    return db.Region(shapes), texts, shapes.size()


def placement(layout, inst):
    array = inst.cell_inst
    shape = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else ()
    return (layout.cell(inst.cell_index).name, str(array.cplx_trans)) + shape


# geometry is compared as merged regions and texts as sets, and shapes that a
# merge wrote twice are counted apart as extra shapes
def compare(merged, cell, reference, source):
    merged_layers, reference_layers = layers(merged), layers(reference)
    differences, extra = [], 0
    for key in sorted(set(merged_layers) | set(reference_layers)):
        region, texts, count = content(merged, merged_layers, cell, key)
        own_region, own_texts, own_count = content(reference, reference_layers, source, key)
        if not (region ^ own_region).is_empty() or texts != own_texts:
            differences.append(f"{key[0]}/{key[1]}")
        extra += count - own_count
    instances = {placement(merged, inst) for inst in cell.each_inst()}
    own_instances = {placement(reference, inst) for inst in source.each_inst()}
    if instances != own_instances:
        differences.append("instances")
    return differences, extra


def placements(layout, cell, memo):
    if cell.cell_index() not in memo:
        total = 1 if cell.is_top() else 0
        for parent in cell.each_parent_inst():
            total += parent.inst().size() * placements(layout, layout.cell(parent.parent_cell_index()), memo)
        memo[cell.cell_index()] = total
    return memo[cell.cell_index()]


path, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
errors = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    errors.append(f"top cells {tops}, expected [{top_name}]")
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    errors.append(f"{len(ghosts)} cells referenced but not defined, first {ghosts[:10]}")

memo = {}
print(f"{'cell':36} {'placed':>6} {'netlists':>8} {'width':>8} {'height':>8} {'cells':>6} {'differ':>6} {'extra shapes':>12}")
for entry in sys.argv[3:]:
    name, count, own_path, lef = entry.split(":")
    cell = layout.cell(name)
    if cell is None:
        errors.append(f"{name}: no cell in {path}")
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        errors.append(f"{name}: cell has no geometry")
        continue
    placed = placements(layout, cell, memo)
    if placed != int(count):
        errors.append(f"{name}: placed {placed} times, the netlists have {count}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", open(lef).read(), re.M)
    if size is None:
        errors.append(f"{name}: no SIZE in {lef}")
        continue
    box = cell.dbbox()
    if abs(box.width() - float(size[1])) > 0.005 or abs(box.height() - float(size[2])) > 0.005:
        errors.append(f"{name}: GDS spans {box.width():.3f} x {box.height():.3f} um, LEF {size[1]} x {size[2]}")

    # the cell and every cell below it against its own GDS
    own = db.Layout()
    own.read(own_path)
    source = own.cell(name)
    if source is None:
        errors.append(f"{name}: no cell of that name in {own_path}")
        continue
    checked, differing, extra = 0, 0, 0
    for index in [source.cell_index()] + list(source.called_cells()):
        reference = own.cell(index)
        merged = layout.cell(reference.name)
        checked += 1
        if merged is None:
            errors.append(f"{name}: {reference.name} of {own_path} missing")
            differing += 1
            continue
        differences, more = compare(layout, merged, own, reference)
        extra += more
        if differences:
            differing += 1
            errors.append(f"{name}: {reference.name} differs from {own_path} on {', '.join(differences[:10])}")
    if extra:
        errors.append(f"{name}: {extra} shapes more than in {own_path}")
    print(f"{name:36} {placed:>6} {count:>8} {box.width():>8.2f} {box.height():>8.2f} {checked:>6} {differing:>6} {extra:>12}")

for error in errors[:20]:
    print(f"error: {error}")
if len(errors) > 20:
    print(f"error: {len(errors) - 20} more")
sys.exit(1 if errors else 0)
EOF
  spawn gds_check "$PYTHON_EXE" logs/gds_check.py $top/$top.gds $top "${expected[@]}"

  # every cell as in the flow's layout but for repeated shapes, and as its
  # own source defines it
  spawn gds_sources "$PYTHON_EXE" "$repo/scripts/views_gds.py" check $top/$top.gds "$(final $top gds)" $top "${sources[@]}"
  settle "$top.gds is not a complete merged layout"
  cat logs/gds_check.out logs/gds_sources.out
  record gds $top - $top/$top.gds \
    "$PYTHON_EXE scripts/views_gds.py merge $top/$top.gds $(final $top gds) $top ${sources[*]} (checked by logs/gds_check.py and views_gds.py check, logs/gds_check.out, logs/gds_sources.out)"
  step_end

  # top abstract
  step lef
  cat > logs/${top}_lef.tcl <<EOF
read_db $(final $top odb)
set block [ord::get_db_block]
set die [\$block getDieArea]
set microns [\$block getDbUnitsPerMicron]
puts "outline: [expr {double([\$die dx]) / \$microns}] [expr {double([\$die dy]) / \$microns}]"
puts "ports: [llength [\$block getBTerms]]"
write_abstract_lef -bloat_occupied_layers $top/$top.lef
EOF
  session ${top}_lef
  read -r _ width height < <(grep '^outline: ' logs/${top}_lef.log)
  ports=$(awk '/^ports: / { print $2 }' logs/${top}_lef.log)
  grep -q "^MACRO $top\$" $top/$top.lef || die "$top.lef has no MACRO $top"
  awk -v w="$width" -v h="$height" '/^  SIZE / { found = 1; if ($2 + 0 != w + 0 || $4 + 0 != h + 0) exit 1 } END { exit !found }' $top/$top.lef \
    || die "$top.lef SIZE differs from the die area $width x $height"
  [ "$(grep -c '^  PIN ' $top/$top.lef)" = "$ports" ] || die "$top.lef has $(grep -c '^  PIN ' $top/$top.lef) pins, the database $ports ports"
  for supply in VPWR VGND; do
    # grep reads to the end: with -q it could stop early and fail the
    # pipeline on sed's broken pipe
    sed -n "/^  PIN $supply\$/,/^  END $supply\$/p" $top/$top.lef | grep 'LAYER met5' >/dev/null || die "$top.lef has no met5 pin $supply"
  done
  grep -q '^  OBS' $top/$top.lef || die "$top.lef has no obstructions"

  # pins against the pin shapes and labels of the layout
  "$PYTHON_EXE" "$repo/scripts/views_lef_pins.py" $top/$top.lef $top/$top.gds $top > logs/lef_pins.log 2>&1 \
    || { cat logs/lef_pins.log >&2; die "$top.lef pins differ from the pin shapes of $top.gds"; }
  cat logs/lef_pins.log
  record lef $top - $top/$top.lef \
    "openroad -exit -no_init -threads $threads logs/${top}_lef.tcl (write_abstract_lef -bloat_occupied_layers; pins against $top.gds by scripts/views_lef_pins.py, logs/lef_pins.log)"
  step_end

  # top timing models
  # measured on the flat netlists and SPEF of these views with the derates
  # kept, since write_timing_model leaves the derates out and gives the fast
  # model the latest clock-to-output
  step "liberty"
  NBIS_MODEL_SESSIONS=$threads "$repo/scripts/timing_models.sh" "$out" "$root/build/platform/sram" > logs/timing_models.log 2>&1 \
    || { tail -20 logs/timing_models.log >&2; die "the timing models failed, logs/timing_models.log"; }
  grep -E '^timing_models: [0-9]+ models' logs/timing_models.log
  for model in func:slow func:typical func:fast shift:slow shift:fast; do
    mode=${model%%:*}
    corner=${model##*:}
    record liberty $top "$mode ${extraction[$corner]}" $top/${top}_${mode}_$corner.lib \
      "scripts/timing_models.sh (sta/timing_model.tcl on the hierarchical netlist and the SPEF of all levels, $mode.sdc without port delays, loads and uncertainty; logs/timing_models.log)"
  done
  step_end
fi

# manifest
step manifest
printf 'view\tlevel\tcorner_or_mode\tpath\tbytes\tcommand\n' > logs/manifest.tsv
while IFS=$'\t' read -r view level corner path command; do
  [ -s "$path" ] || die "$path is missing or empty"
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$view" "$level" "$corner" "$path" "$(stat -c %s "$path")" "$command" >> logs/manifest.tsv
done < logs/manifest.rows
mv logs/manifest.tsv manifest.tsv
step_end
echo "hand_off_views: $(($(wc -l < manifest.tsv) - 1)) views in $out, listed in manifest.tsv"
