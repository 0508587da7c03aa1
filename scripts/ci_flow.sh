#!/bin/sh
# Synthesis through placement, then the floorplan and scan targets
#
# FLOORPLAN_PENDING is passed on to check_floorplan.tcl (for example "chains").

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_HOME:-$root/build/flow}
placed=$work/results/ihp-sg13g2/judith_bsf/base/3_place.odb

make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" \
  FLOW_VARIANT=base NUM_CORES=${THREADS:-8} place || exit 1

FLOORPLAN_ODB=$placed openroad -exit -no_init "$root/scripts/check_floorplan.tcl"
