#!/usr/bin/env bash
# ===========================================================================
# run_segment_fft.sh  Segment FFT unit test under Verilator
# ===========================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/unit_fft}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$out"
python3 "$root/tests/unit/segment_fft_golden.py" --output "$out" --seed "$seed" | tee "$out/golden.log"

verilator --binary --timing -j 2 -Wno-fatal +define+FUNCTIONAL \
  --top-module segment_fft_tb --Mdir "$out/obj" -o segment_fft_tb \
  "$root/rtl/kit/ihp/clock_gate.sv" \
  "$root/rtl/kit/ihp/sram_512x32.sv" \
  "$root/tests/unit/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$root/rtl/fft_twiddle_rom.sv" \
  "$root/rtl/segment_fft.sv" \
  "$root/tests/unit/segment_fft_tb.sv" > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

"$out/obj/segment_fft_tb" +verilator+seed+"$seed" +data="$out" | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log"
