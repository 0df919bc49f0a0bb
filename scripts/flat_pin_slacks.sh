#!/bin/bash
# Slack at every cell output pin in flat timing of the top and its tiles,
# setup at SS and hold at FF in both modes, one sta session each.
# usage: flat_pin_slacks.sh OUT TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF
set -u
out=$1
mkdir -p "$out"
declare -A clocks=([func]=clk [shift]=scan_clk)
pids=()
runs=()
for corner in SS FF; do
  for mode in func shift; do
    rm -f "$out/${corner}_$mode.pins"
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_CLOCK=${clocks[$mode]} \
      FLAT_REPORT=$out/${corner}_$mode.rpt FLAT_PIN_SLACKS=$out/${corner}_$mode.pins \
      FLAT_TOP_NETLIST=$2 FLAT_TILE_NETLIST=$3 FLAT_TOP_SPEF=$4 FLAT_TILE_SPEF=$5 \
      FLAT_SDC=constraints/xbar_top.$mode.sdc \
      nice sta -no_init -no_splash -exit checks/flat_timing/flat_timing.tcl > "$out/${corner}_$mode.log" 2>&1 &
    pids+=($!)
    runs+=("${corner}_$mode")
  done
done
status=0
for index in "${!pids[@]}"; do
  run=${runs[$index]}
  if ! wait "${pids[$index]}" || grep -q "^Error" "$out/$run.log" || [ ! -s "$out/$run.pins" ]; then
    echo "error: flat pin slacks $run failed, see $out/$run.log"
    status=1
  else
    echo "$run: $(grep -c -v '^#' "$out/$run.pins") pins"
  fi
done
exit $status
