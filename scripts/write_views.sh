#!/bin/bash
# Hand-off views of a routed Judith-BSF database
set -e
cd "$(dirname "$0")/.."
run=${1:-build/flow/results/ihp-sg13g2/judith_bsf/eco}
out=${2:-build/views}
parasitics=${3:-build/signoff/judith_bsf/parasitics}
threads=${THREADS:-8}
design=judith_bsf
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift"
odb=$run/6_final.odb

# Views
views="$design.gds $design.lef $design.v ${design}_power.v"
for corner in $corners; do
  views="$views ${design}_$corner.spef"
  for mode in $modes; do
    views="$views ${design}_${mode}_$corner.lib ${design}_${mode}_$corner.sdc"
  done
done

for file in "$odb" "$run/6_final.gds"; do
  if [ ! -s "$file" ]; then
    echo "views: $file is missing"
    exit 1
  fi
done
mkdir -p "$out/logs"
for view in $views; do
  rm -f "$out/$view"
done

session() {
  local name=$1
  shift
  local start=$SECONDS
  if ! env "$@" VIEWS_ODB="$odb" VIEWS_OUT="$out" \
      openroad -exit -no_init -threads "$threads" scripts/write_views.tcl > "$out/logs/$name.log" 2>&1; then
    tail -20 "$out/logs/$name.log"
    echo "views: $name failed, see $out/logs/$name.log"
    exit 1
  fi
  echo "views: $name $((SECONDS - start)) s"
}

# Layout and netlists
cp "$run/6_final.gds" "$out/$design.gds"
session layout VIEWS_STEP=layout

# Parasitics
# Sign-off's extraction serves when it is newer than the database. The
# timing step fails on a file that does not match it.
for corner in $corners; do
  if [ "$parasitics/$corner.spef" -nt "$odb" ]; then
    cp "$parasitics/$corner.spef" "$out/${design}_$corner.spef"
    echo "views: parasitics_$corner from $parasitics"
  else
    session "parasitics_$corner" VIEWS_STEP=parasitics VIEWS_CORNER="$corner"
  fi
done

# Timing models and constraints, one session for each mode and corner
for mode in $modes; do
  for corner in $corners; do
    session "timing_${mode}_$corner" VIEWS_STEP=timing VIEWS_MODE="$mode" VIEWS_CORNER="$corner"
  done
done

# Every view written
for view in $views; do
  if [ ! -s "$out/$view" ]; then
    echo "views: $out/$view was not written"
    exit 1
  fi
done
ls -l $(for view in $views; do echo "$out/$view"; done)
