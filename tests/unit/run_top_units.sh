#!/bin/sh
# ===========================================================================
# run_top_units.sh  Unit benches of the top's control and map units
# ===========================================================================
#
# Usage: tests/unit/run_top_units.sh [build directory] [sweep lanes ...]
# Runs tb_axi_regs once and tb_map_peak at each lane count (default 4).

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit_top}
shift 2>/dev/null || true
lanes=${*:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
unit=$root/tests/unit
status=0

mkdir -p "$build"

# AXI slave and register file
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_axi_regs -Mdir "$build/axi_regs" \
  "$rtl/stilt_pkg.sv" "$rtl/kit/ihp/clock_gate.sv" "$rtl/kit/ihp/reset_sync.sv" \
  "$rtl/sync_bit.sv" "$rtl/axi_slave.sv" "$rtl/reg_file.sv" \
  "$unit/sg13g2_slgcp_1.sv" "$unit/tb_axi_regs.sv" > "$build/axi_regs.build.log" 2>&1
"$build/axi_regs/Vtb_axi_regs" > "$build/axi_regs.log"
grep -E "^(PASS|FAIL)" "$build/axi_regs.log" || status=1
grep -q "^PASS" "$build/axi_regs.log" || status=1

# Map and peak check, one build per lane count
for count in $lanes; do
  dir=$build/map_peak_l$count
  mkdir -p "$dir"
  sed "s/SWEEP_LANES = [0-9]*/SWEEP_LANES = $count/" "$rtl/stilt_pkg.sv" > "$dir/stilt_pkg.sv"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_map_peak -Mdir "$dir/obj" +define+FUNCTIONAL \
    "$dir/stilt_pkg.sv" "$rtl/kit/ihp/clock_gate.sv" "$rtl/kit/ihp/sram_512x64.sv" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$rtl/psum_adder.sv" "$rtl/map_ctrl.sv" "$rtl/peak_check.sv" \
    "$unit/sg13g2_slgcp_1.sv" "$unit/tb_map_peak.sv" > "$dir/build.log" 2>&1
  "$dir/obj/Vtb_map_peak" > "$dir/run.log"
  printf "L = %s: " "$count"
  grep -E "^(PASS|FAIL)" "$dir/run.log" || status=1
  grep -q "^PASS" "$dir/run.log" || status=1
done

exit $status
