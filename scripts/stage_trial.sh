#!/bin/bash
# STAGE TRIAL
# Runs one layout stage again from a saved build's input database, under a command prefix that
# varies one thing of the machine or the environment (taskset, env VAR=..., setarch -R), and writes
# the digest of the stage's outputs, so that a trial compares with a plain repeat (empty prefix).
#
#   scripts/stage_trial.sh STAGE SOURCE_WORK TRIAL_WORK [PREFIX...]
#
# STAGE is clock-eco (the base's clock ECO stage, run by make on a work folder that links the
# source's stages up to the route and copies their stamps, so that every earlier stage prints
# 'inputs unchanged'), route (the whole route stage, by make in the same way from the source's
# tree stage, so that the caller's environment reaches the flow's make file) or route-full (the route stage's last session, the detailed route of every
# net with the trunk held, read from the source's tenth trunk repair database, with the
# environment that the route stage gives it). SOURCE_WORK is a base work folder (build/rfs of a
# build); TRIAL_WORK must not exist. The digest list is TRIAL_WORK/trial_digest.txt: one line for
# each output, its SHA-256, and for a SPEF the same with its *DATE line left out; its last line is
# the digest of the lines above it. The stage's log is TRIAL_WORK/trial.log.
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 clock-eco|route|route-full SOURCE_WORK TRIAL_WORK [PREFIX...]" >&2
  exit 2
fi
stage=$1 source=$(readlink -f "$2") trial=$3
shift 3
design_root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
if [ -e "$trial" ]; then echo "stage trial: $trial exists" >&2; exit 2; fi
mkdir -p "$trial/stages" "$trial/stamps" "$trial/reports/back"
trial=$(readlink -f "$trial")

digest_file() {
  # SPEF files carry the time of writing; it is left out of their digest.
  case $1 in
    *.spef) grep -v '^\*DATE ' "$1" | sha256sum | cut -c1-64 ;;
    *) sha256sum < "$1" | cut -c1-64 ;;
  esac
}

start=$(date +%s)
case $stage in
  clock-eco)
    for db in 2_floorplan 3_place 4_1_tree 4_cts 5_route; do
      test -f "$source/stages/$db.odb" || { echo "stage trial: $source/stages/$db.odb is missing" >&2; exit 2; }
      ln -s "$source/stages/$db.odb" "$trial/stages/$db.odb"
    done
    for s in synth floorplan place cts route; do cp "$source/stamps/$s" "$trial/stamps/$s" || exit 2; done
    mkdir -p "$trial/results/asap7/rfs"
    ln -s "$source/results/asap7/rfs/base" "$trial/results/asap7/rfs/base"
    "$@" make -C "$design_root" --no-print-directory clock-eco WORK_HOME="$trial" > "$trial/trial.log" 2>&1
    status=$?
    outputs="stages/5_clock.odb reports/back/clock_eco_start.spef reports/back/clock_eco_end.spef
             reports/back/clock_eco_leaves_TT.txt reports/back/clock_eco_leaves_SS.txt
             reports/back/clock_eco_after_TT.txt reports/back/clock_eco_after_SS.txt
             reports/back/clock_eco_audit.rpt"
    ;;
  route)
    for db in 2_floorplan 3_place 4_1_tree 4_cts; do
      test -f "$source/stages/$db.odb" || { echo "stage trial: $source/stages/$db.odb is missing" >&2; exit 2; }
      ln -s "$source/stages/$db.odb" "$trial/stages/$db.odb"
    done
    for s in synth floorplan place cts; do cp "$source/stamps/$s" "$trial/stamps/$s" || exit 2; done
    mkdir -p "$trial/results/asap7/rfs"
    ln -s "$source/results/asap7/rfs/base" "$trial/results/asap7/rfs/base"
    "$@" make -C "$design_root" --no-print-directory route WORK_HOME="$trial" > "$trial/trial.log" 2>&1
    status=$?
    outputs="stages/5_route.odb"
    ;;
  route-full)
    input=$source/stages/5_route_trunk_repair10.odb
    test -f "$input" || { echo "stage trial: $input is missing" >&2; exit 2; }
    ( cd "$design_root" && "$@" env FLOW_HOME="$flow_home" FLOW_DIR="$design_root/flow" SPACED_TRUNK=1 \
        TRUNK_CROSS_NET=0 ECO_EDGE_NETS=0 SDC_FILE="$design_root/flow/rfs_flow.sdc" \
        REPORTS="$trial/reports/back" FINAL="$trial/final" VIEWS="$trial/views" \
        ROUTE_PASS=full INPUT="$input" OUTPUT="$trial/stages/5_route.odb" \
        openroad -exit -no_init -threads 8 flow/scripts/route.tcl ) > "$trial/trial.log" 2>&1
    status=$?
    outputs="stages/5_route.odb reports/back/route_drc.rpt"
    ;;
  *) echo "stage trial: unknown stage $stage" >&2; exit 2 ;;
esac
end=$(date +%s)

{
  echo "# stage trial $stage, source $source, prefix: ${*:-(none)}"
  echo "# exit $status, $((end - start)) s"
  for f in $outputs; do
    if [ -f "$trial/$f" ]; then echo "$f $(digest_file "$trial/$f")"; else echo "$f missing"; fi
  done
} > "$trial/trial_digest.txt"
echo "all $(grep -v '^#' "$trial/trial_digest.txt" | sha256sum | cut -c1-64)" >> "$trial/trial_digest.txt"
cat "$trial/trial_digest.txt"
grep -q ' missing$' "$trial/trial_digest.txt" && exit 1
exit $status
