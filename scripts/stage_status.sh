#!/usr/bin/env bash
# stage_status.sh LEVEL [VARIANT]
# Tells for each stage of a level whether its stamp still matches its inputs,
# without running anything.
set -euo pipefail
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL THREADS
level=$1
variant=${2:-base}
# --restamp rewrites a stamp whose only difference is a THREADS value that
# make once passed into the environment, after checking that this is so
restamp=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/flow/$level
stamps=$work/stamps/$variant
upstream=-
upstream_before=-
# the stages and extra inputs as scripts/flow_stage.sh hashes them
source_stage=${NBIS_ABSTRACT_FROM:-eco}
for pair in synth:synth floorplan:floorplan place:place cts:cts grt:grt route:route finish:final eco:eco abstract:generate_abstract; do
  stage=${pair%%:*}
  yaml=${pair##*:}
  rm -f "/tmp/stage_before.$level.$stage"
  extra=""
  case $stage in
    floorplan) [ "$level" = nbis ] && extra="flow/scripts/pdn_partitions.tcl flow/scripts/southwest_region.tcl flow/scripts/tapcell.tcl" ;;
    place) [ "$level" = nbis ] && extra="flow/scripts/tie_padding.tcl" ;;
    cts)
      extra="flow/scripts/scan_stitch.tcl flow/scripts/clock_leaves.tcl flow/scripts/clock_balance.tcl"
      [ "$level" = nbis ] && extra="$extra flow/scripts/clock_ports.tcl flow/scripts/clock_trunk.tcl flow/scripts/trunk_balance.tcl flow/scripts/clock_split_top.tcl build/flow/detect/abstract/detect_clock_slow.txt build/flow/excise/abstract/excise_clock_slow.txt" ;;
    grt) [ "$level" != nbis ] && extra="flow/scripts/pre_global_route.tcl"
      [ "$level" = nbis ] && extra="build/flow/detect/abstract/detect_pin_metal.txt build/flow/excise/abstract/excise_pin_metal.txt" ;;
    eco)
      extra="flow/scripts/eco_clock.tcl flow/scripts/eco.tcl flow/scripts/eco_procs.tcl"
      [ "$level" = nbis ] && extra="$extra flow/scripts/eco_trunk.tcl flow/scripts/eco_skew.tcl build/flow/detect/abstract/detect_clock_slow_slews.txt build/flow/excise/abstract/excise_clock_slow_slews.txt" ;;
    abstract)
      [ "$level" = nbis ] && break
      extra="scripts/clock_latency.tcl scripts/abstract_views.sh scripts/views_sdc.sh scripts/pin_metal.py"
      upstream=$stamps/$source_stage ;;
  esac
  if [ ! -f "$stamps/$stage" ]; then
    echo "$stage: no stamp"
    break
  fi
  # the thread count is part of the flow's variables, so take the stamp's
  threads=$(grep -oE '[0-9]+ threads' "$stamps/$stage" | head -n 1 | cut -d' ' -f1 || true)
  if [ -z "$threads" ]; then
    # a stamp first written by a restamp carries no count: take the level's
    threads=$(make --no-print-directory -s -f Makefile -p -n platform 2>/dev/null | awk -v name="THREADS_$level" '$1 == name && $2 == "=" { print $3; exit }')
  fi
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" \
    FLOW_VARIANT="$variant" NUM_CORES="$threads" vars >/dev/null
  hash=$(scripts/stage_hash.py "$yaml" "$work/objects/sky130hd/$level/$variant/vars.sh" "$upstream" $extra)
  if [ "$(cut -d' ' -f1 "$stamps/$stage")" = "$hash" ]; then
    echo "$stage: current"
  elif [ "$restamp" = --restamp ]; then
    make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" \
      FLOW_VARIANT="$variant" NUM_CORES="$threads" vars THREADS="$threads" >/dev/null
    with=$(scripts/stage_hash.py "$yaml" "$work/objects/sky130hd/$level/$variant/vars.sh" "$upstream_before" $extra)
    if [ "$(cut -d' ' -f1 "$stamps/$stage")" = "$with" ]; then
      cp "$stamps/$stage" "/tmp/stage_before.$level.$stage"
      sed -i "1s/^[0-9a-f]*/$hash/" "$stamps/$stage"
      echo "$stage: restamped, THREADS=$threads was the only difference"
    else
      echo "$stage: stale"
    fi
  else
    echo "$stage: stale"
  fi
  upstream=$stamps/$stage
  upstream_before=$upstream
  if [ -f "/tmp/stage_before.$level.$stage" ]; then
    upstream_before=/tmp/stage_before.$level.$stage
  fi
done
