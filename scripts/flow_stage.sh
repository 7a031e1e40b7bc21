#!/usr/bin/env bash
# flow_stage.sh LEVEL STAGE THREADS [VARIANT]
# Runs one ORFS stage of one level when the content of its inputs has changed.
# The stamp holds the hash of those inputs, so a stage whose inputs are
# unchanged is skipped whatever the file dates say.
# the body is one block, so that bash reads it whole before running it and an
# edit during a run cannot change what the run executes
{
set -euo pipefail

level=$1
stage=$2
threads=${3:-4}
variant=${4:-base}
# the stage whose database the abstract is written from
source=${NBIS_ABSTRACT_FROM:-place}
extra=""
root=$(cd "$(dirname "$0")/.." && pwd)

# variables given to the project's make would reach the flow's make through
# MAKEFLAGS and the environment, and change the stage hashes
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL THREADS
cd "$root"

config=$root/flow/$level/config.mk
work=build/flow/$level
stamps=$work/stamps/$variant
results=$work/results/sky130hd/$level/$variant
mkdir -p "$stamps"

orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" \
    NUM_CORES="$threads" FLOW_VARIANT="$variant" "$@"
}

# run-time views of the kit
scripts/make_platform.sh build/platform >/dev/null

# stand-in constraints until constraints/LEVEL/flow.sdc exists
if [ ! -f "constraints/$level/flow.sdc" ]; then
  scripts/standin_sdc.sh "$level" > "$work/standin.sdc.tmp$$"
  if ! cmp -s "$work/standin.sdc.tmp$$" "$work/standin.sdc"; then
    mv "$work/standin.sdc.tmp$$" "$work/standin.sdc"
  else
    rm "$work/standin.sdc.tmp$$"
  fi
fi

case $stage in
  synth)     upstream=-;                 yaml_stage=synth;             product=$results/1_synth.odb ;;
  floorplan) upstream=$stamps/synth;     yaml_stage=floorplan;         product=$results/2_floorplan.odb
             [ "$level" = nbis ] && extra="flow/scripts/pdn_partitions.tcl flow/scripts/southwest_region.tcl flow/scripts/tapcell.tcl" ;;
  place)     upstream=$stamps/floorplan; yaml_stage=place;             product=$results/3_place.odb
             [ "$level" = nbis ] && extra="flow/scripts/tie_padding.tcl" ;;
  cts)       upstream=$stamps/place;     yaml_stage=cts;               product=$results/4_cts.odb
             extra="flow/scripts/scan_stitch.tcl flow/scripts/clock_leaves.tcl flow/scripts/clock_balance.tcl"
             [ "$level" = nbis ] && extra="$extra flow/scripts/clock_ports.tcl flow/scripts/clock_trunk.tcl flow/scripts/trunk_balance.tcl flow/scripts/clock_split_top.tcl build/flow/detect/abstract/detect_clock_slow.txt build/flow/excise/abstract/excise_clock_slow.txt" ;;
  grt)       upstream=$stamps/cts;       yaml_stage=grt;               product=$results/5_1_grt.odb
             [ "$level" != nbis ] && extra="flow/scripts/pre_global_route.tcl"
             [ "$level" = nbis ] && extra="build/flow/detect/abstract/detect_pin_metal.txt build/flow/excise/abstract/excise_pin_metal.txt" ;;
  route)     upstream=$stamps/grt;       yaml_stage=route;             product=$results/5_route.odb ;;
  finish)    upstream=$stamps/route;     yaml_stage=final;             product=$results/6_final.gds ;;
  eco)       upstream=$stamps/finish;    yaml_stage=eco;               product=$work/results/sky130hd/$level/eco/6_final.gds
             extra="flow/scripts/eco_clock.tcl flow/scripts/eco.tcl flow/scripts/eco_procs.tcl"
             # only the top sets NBIS_ECO_SKEW_WINDOW, which sources the trim
             [ "$level" = nbis ] && extra="$extra flow/scripts/eco_trunk.tcl flow/scripts/eco_skew.tcl build/flow/detect/abstract/detect_clock_slow_slews.txt build/flow/excise/abstract/excise_clock_slow_slews.txt" ;;
  abstract)  upstream=$stamps/$source;   yaml_stage=generate_abstract; product=$work/abstract/$level.lef
             extra="scripts/clock_latency.tcl scripts/abstract_views.sh scripts/views_sdc.sh scripts/pin_metal.py" ;;
  *) echo "unknown stage $stage"; exit 2 ;;
esac

if [ "$upstream" != - ] && [ ! -f "$upstream" ]; then
  echo "$level $stage: the stage before has not run"
  exit 1
fi

orfs vars >/dev/null
hash=$(STAGE_HASH_INPUTS=$stamps/$stage.inputs.new scripts/stage_hash.py "$yaml_stage" "$work/objects/sky130hd/$level/$variant/vars.sh" "$upstream" $extra)

if [ -f "$stamps/$stage" ] && [ "$(cut -d' ' -f1 "$stamps/$stage")" = "$hash" ] && [ -f "$product" ]; then
  echo "$level $stage: inputs unchanged, kept"
  exit 0
fi

# NBIS_RESTAMP=1 takes the present hash for a stage whose product exists and
# whose inputs, as the stage reads them, have not changed, after a correction
# of the list of inputs alone (a variable or script added to the hash that
# the run already used at its present value). The old stamp is kept beside.
if [ "${NBIS_RESTAMP:-0}" = 1 ]; then
  [ -f "$product" ] || { echo "$level $stage: no product to restamp"; exit 1; }
  if [ -f "$stamps/$stage" ]; then
    cp "$stamps/$stage" "$stamps/$stage.before_restamp"
    rest=$(cut -d' ' -f2- "$stamps/$stage")
  else
    rest="restamped"
  fi
  echo "$hash $rest restamped $(date -u +%Y-%m-%dT%H:%M:%SZ)" > "$stamps/$stage"
  mv "$stamps/$stage.inputs.new" "$stamps/$stage.inputs"
  echo "$level $stage: restamped"
  exit 0
fi

rm -f "$stamps/$stage"
start=$(date +%s)
case $stage in
  synth)
    rm -f "$results/clock_period.txt"
    orfs "$root/$results/clock_period.txt"
    orfs do-yosys-canonicalize do-yosys do-1_synth
    ;;
  floorplan)
    orfs do-floorplan
    ;;
  place)
    if [ "$variant" = ci ]; then
      # CI legalizes the global placement without repair_design, which takes
      # longer on an untimed placement than the whole rest of the stage
      orfs do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
      cp "$results/3_3_place_gp.odb" "$results/3_4_place_resized.odb"
      orfs do-3_5_place_dp do-3_place do-3_place.sdc
    else
      orfs do-place
    fi
    ;;
  cts)
    orfs do-cts
    ;;
  grt)
    orfs do-5_1_grt
    ;;
  route)
    orfs do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
    ;;
  finish)
    orfs do-finish
    # the router can leave a net open without a warning
    scripts/spef_opens.py "$results/6_final.spef"
    orfs do-gds
    ;;
  eco)
    # the round works on a copy, so the base database stays as routed
    eco=$work/results/sky130hd/$level/eco
    # only the round's own database is cleared, so that a failed round leaves
    # the last results in place for the levels that read them
    mkdir -p "$eco"
    rm -f "$eco/6_1_fill.odb" "$eco/6_1_fill.sdc" "$eco/6_0_eco_clock.odb"
    cp "$results/6_final.odb" "$eco/6_0_eco_in.odb"
    cp "$results/6_final.sdc" "$eco/6_0_eco_in.sdc"
    # the final report's extraction, from which the round reads the clock
    # trees' slew
    rm -f "$eco/6_0_eco_in.spef"
    if [ -f "$results/6_final.spef" ]; then
      cp "$results/6_final.spef" "$eco/6_0_eco_in.spef"
    fi
    # OpenROAD reads its script as it goes: the round runs copies of its
    # scripts. The first session edits the clock trees and routes them, the
    # second repairs on that database.
    here=$(cd "$eco" && pwd)
    cp "$root/flow/scripts/eco_procs.tcl" "$here/eco_procs.tcl"
    cp "$root/flow/scripts/eco_clock.tcl" "$here/6_0_eco_clock.tcl"
    cp "$root/flow/scripts/eco.tcl" "$here/6_0_eco.tcl"
    cp "$root/flow/scripts/eco_skew.tcl" "$here/eco_skew.tcl"
    # the top's first session shortens the core_clk trunk and delays the
    # clock-mux selects, and writes the round's input database and its
    # extraction again
    if [ "$level" = nbis ]; then
      cp "$root/flow/scripts/eco_trunk.tcl" "$here/6_0_eco_trunk.tcl"
      orfs FLOW_VARIANT=eco RUN_SCRIPT="$here/6_0_eco_trunk.tcl" RUN_LOG_NAME_STEM=6_0_eco_trunk run
      if ! grep -q "eco trunk: session done" "$work/logs/sky130hd/$level/eco/6_0_eco_trunk.log"; then
        echo "$level eco: the trunk session did not end"
        exit 1
      fi
    fi
    # the first session also names the ports over its slew bound on the
    # extraction; with NBIS_ECO_CLOCK 0 it leaves the trees as routed
    rm -f "$eco/6_0_eco_slow_ports.txt"
    orfs FLOW_VARIANT=eco RUN_SCRIPT="$here/6_0_eco_clock.tcl" RUN_LOG_NAME_STEM=6_0_eco_clock run
    if [ ! -f "$eco/6_0_eco_clock.odb" ]; then
      echo "$level eco: the clock session wrote no database"
      exit 1
    fi
    orfs FLOW_VARIANT=eco RUN_SCRIPT="$here/6_0_eco.tcl" RUN_LOG_NAME_STEM=6_0_eco run
    if [ ! -f "$eco/6_1_fill.odb" ]; then
      echo "$level eco: the round wrote no database"
      exit 1
    fi
    # the router ends its iterations without an error, so its last report
    # of the round must be empty
    if grep -q "violation type" "$work/reports/sky130hd/$level/eco/6_0_eco_drc.rpt"; then
      echo "$level eco: the repair session's routing left violations"
      exit 1
    fi
    # the round's antenna repair stops after five rounds without an error, so
    # its last check's report must exist and be empty
    antennas=$work/reports/sky130hd/$level/eco/6_0_eco_antennas.log
    if [ ! -f "$antennas" ] || [ -s "$antennas" ]; then
      echo "$level eco: the repair session's routing left antenna violations or no report, $antennas"
      exit 1
    fi
    cp "$eco/6_1_fill.sdc" "$eco/6_final.sdc"
    orfs FLOW_VARIANT=eco do-6_report
    # the router can leave a net open without a warning
    scripts/spef_opens.py "$eco/6_final.spef"
    orfs FLOW_VARIANT=eco do-gds
    ;;
  abstract)
    # one corner a session, or the fast view gets the slow clock-to-output
    view_variant=$variant
    case $source in
      place) from=3_place ;;
      cts) from=4_cts ;;
      finish) from=6_final ;;
      eco) from=6_final; view_variant=eco; results=$work/results/sky130hd/$level/eco ;;
      *) echo "no abstract from $source"; exit 2 ;;
    esac
    # the views' constraints: no driving cells, test_mode held at 0
    views=${from}_views
    ln -sfn "$from.odb" "$results/$views.odb"
    scripts/views_sdc.sh "$results/$from.sdc" "$results/$views.sdc"
    if [ -f "$results/$from.spef" ]; then
      ln -sfn "$from.spef" "$results/$views.spef"
    fi
    for corner in slow fast typical; do
      orfs FLOW_VARIANT=$view_variant ABSTRACT_SOURCE=$views CORNERS=$corner do-generate_abstract
    done
    scripts/abstract_views.sh "$level" "$results" "$work/abstract"
    openroad -python -no_splash -exit -threads 1 scripts/pin_metal.py "$results/$from.odb" \
      "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef" "$work/abstract/${level}_pin_metal.txt"

    # the tree's minimum and maximum latency from the clock pin, for the
    # top's trunk and ECO trim, one corner a session; a routed database is
    # extracted with the kit's rules at max RC for slow and min RC for fast,
    # as the flat clock report and sign-off read it
    spef=""
    if [ -f "$results/$from.spef" ]; then
      spef=$results/$from.spef
    fi
    for corner in slow fast; do
      rcx=""
      case $from in
        6_final)
          rc=max; [ "$corner" = fast ] && rc=min
          rcx=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
          [ -f "$rcx" ] || { echo "no extraction rules $rcx"; exit 1; } ;;
      esac
      LATENCY_DB=$results/$from.odb LATENCY_SDC=$results/$views.sdc LATENCY_CORNER=$corner \
        LATENCY_SPEF=$spef LATENCY_RCX=$rcx LATENCY_OUT=$work/abstract/${level}_clock_$corner.txt \
        openroad -exit -no_init -threads "$threads" scripts/clock_latency.tcl > "$work/abstract/${level}_clock_$corner.log" 2>&1 \
        || { tail -5 "$work/abstract/${level}_clock_$corner.log"; exit 1; }
      cat "$work/abstract/${level}_clock_$corner.txt"
    done
    ;;
esac
end=$(date +%s)

echo "$hash $((end - start))s $threads threads $(date -u +%Y-%m-%dT%H:%M:%SZ)" > "$stamps/$stage"
mv "$stamps/$stage.inputs.new" "$stamps/$stage.inputs"
echo "$level $stage: done in $((end - start)) s"
exit 0
}
