#!/bin/sh
# Unit test run for control, weights and AHB
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ctrl/unit}
seed=${SEED:-1}
threads=${THREADS:-3}
mkdir -p "$build"

echo "building ctrl_tb in $build"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module ctrl_tb -Mdir "$build" -o ctrl_tb \
  "$root/tb/models/icg_cell.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$root/rtl/det_sync.sv" "$root/rtl/det_reset_sync.sv" "$root/rtl/det_clock_gate.sv" \
  "$root/rtl/det_sram_256x64.sv" "$root/rtl/det_weights.sv" "$root/rtl/det_ctrl.sv" \
  "$root/rtl/det_cdc.sv" "$root/rtl/det_ahb.sv" \
  "$root/tests/unit/ctrl/ctrl_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "running ctrl_tb with seed $seed"
"$build/ctrl_tb" +seed="$seed" | tee "$build/run_$seed.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run_$seed.log"
