#!/usr/bin/env bash
# ===========================================================================
# run_front.sh  Branch front-end unit test under Verilator
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/unit_front}
cycles=${CYCLES:-60000}
seed=${SEED:-1}

mkdir -p "$out"
python3 "$root/tests/unit/front_model.py" --out "$out" --cycles "$cycles" --seed "$seed"

verilator --binary --timing --timescale 1ns/1ps -j 2 \
  --top-module front_tb --Mdir "$out/obj" -o front_tb \
  "$root/rtl/stilt_pkg.sv" \
  "$root/rtl/kit/ihp/clock_gate.sv" \
  "$root/tests/unit/sg13g2_slgcp_1.sv" \
  "$root/rtl/nco_sine_rom.sv" \
  "$root/rtl/branch_ctrl.sv" \
  "$root/rtl/nco_derotator.sv" \
  "$root/rtl/pilot_wipe.sv" \
  "$root/tests/unit/front_tb.sv" > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

"$out/obj/front_tb" +stimulus="$out/stimulus.hex" +expect="$out/expect.hex" +cycles="$cycles" | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log"
