#!/usr/bin/env bash
# ===========================================================================
# run_sweep.sh  Power stage and sweep engine unit test under Verilator
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-4}
seed=${SEED:-1}
out=${OUT:-$root/build/unit_sweep}/lanes$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The package is copied with the lane count under test
mkdir -p "$out"
sed "s/localparam int SWEEP_LANES = [0-9]*;/localparam int SWEEP_LANES = $lanes;/" \
  "$root/rtl/stilt_pkg.sv" > "$out/stilt_pkg.sv"
grep -q "SWEEP_LANES = $lanes;" "$out/stilt_pkg.sv"

# Loop unrolling is held off, since the bench's model loops otherwise take
# Verilator tens of minutes to compile
verilator --binary --timing -j 2 -Wno-fatal +define+FUNCTIONAL \
  --unroll-count 1 --unroll-stmts 1 \
  --top-module sweep_tb --Mdir "$out/obj" -o sweep_tb \
  "$out/stilt_pkg.sv" \
  "$root/rtl/kit/ihp/clock_gate.sv" \
  "$root/rtl/kit/ihp/sram_512x64.sv" \
  "$root/tests/unit/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$root/rtl/power_stage.sv" \
  "$root/rtl/sweep_engine.sv" \
  "$root/tests/unit/sweep_tb.sv" > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

"$out/obj/sweep_tb" +verilator+seed+"$seed" +seed="$seed" ${DEBUG:+"+debug"} | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log"
