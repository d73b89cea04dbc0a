#!/bin/sh
# Tile timing report of one stage, in laypnr through the flow's run target
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
stage=$1
make -f "$FLOW_HOME/Makefile" --no-print-directory OPENROAD_EXE="$(command -v laypnr)" \
  DESIGN_CONFIG="$root/flow/dcp_tile/config.mk" WORK_HOME="$root/build/tile_flow" NUM_CORES=8 \
  run RUN_SCRIPT="$root/flow/scripts/tile_timing.tcl" RUN_LOG_NAME_STEM="${stage}_timing" \
  TILE_TIMING_STAGE="$stage" TILE_BUILD="$root/build/dcp_tile" TILE_FUNC_SDC="$root/constraints/dcp_tile_func.sdc"
