#!/usr/bin/env bash
# ===========================================================================
# four_state.sh  Four-state RTL simulation of control outputs after reset
# ===========================================================================
# Usage: scripts/four_state.sh [FOLDER]
#   FOLDER holds copies of RTL files that replace the files of the same name

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

replacements=${1:-}
work=${BUILD_ROOT:-build}/checks/four_state
timeout_seconds=600
mkdir -p "$work"
rm -f "$work"/*.v "$work/four_state.vvp"

fail() {
  echo "FAIL $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
command -v yosys > /dev/null || fail "yosys not found"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#rtl[@]} -gt 0 ]] || fail "design.json: no files"

if [[ -n "$replacements" ]]; then
  [[ -d "$replacements" ]] || fail "$replacements is not a folder"
  for index in "${!rtl[@]}"; do
    copy="$replacements/$(basename "${rtl[$index]}")"
    if [[ -f "$copy" ]]; then
      echo "replaced: ${rtl[$index]} by $copy"
      rtl[$index]=$copy
    fi
  done
fi

for file in "${rtl[@]}"; do
  [[ -f "$file" ]] || fail "$file missing"
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
models=(
  "$sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/verilog/sg13g2_udp.v"
  "$cells/verilog/sg13g2_stdcell.v"
)
for file in "${models[@]}"; do
  [[ -f "$file" ]] || fail "$file missing"
done

# ---------------------------------------------------------------------------
# Modules that Icarus cannot compile
# ---------------------------------------------------------------------------

# Icarus 13 rejects a select with loop-variable indices on more than one
# dimension of a packed array (map_ctrl: op_hit[m][s] and op_new[m][s] in
# loops over m; track_loop: slope[peak_rate][15]). Those two modules are
# elaborated by Yosys (read_slang) and written as Verilog, with their kit
# wrappers flattened into them. Their conditions then become ?: selects,
# which spread an unknown select further than an RTL if does.
icarus_converted=(map_ctrl track_loop)

for module in "${icarus_converted[@]}"; do
  if ! yosys -q -l "$work/yosys_$module.log" -p "
      read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
      read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
      read_slang ${rtl[*]} --top $module
      write_verilog -norename -selected $work/$module.v" > /dev/null 2>&1; then
    fail "yosys could not convert $module (log in $work/yosys_$module.log)"
  fi
  for index in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$index]}") == "$module.sv" ]]; then
      rtl[$index]=$work/$module.v
    fi
  done
  echo "converted for Icarus: $module"
done

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

start=$(date +%s)

# The models' edge-sensitive ifnone paths and the RTL's constant selects in
# always_comb only draw "sorry" notes: timing is not simulated here, and
# the wider sensitivity changes no result.
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
      "${models[@]}" "${rtl[@]}" scripts/four_state_tb.sv > "$work/build.log" 2>&1; then
  grep -v 'sorry: ifnone\|sorry: constant selects' "$work/build.log" | head -20
  fail "Icarus could not build the bench (log in $work/build.log)"
fi
echo "build: $(( $(date +%s) - start )) s, $(grep -c 'sorry' "$work/build.log") notes in $work/build.log"

start=$(date +%s)
timeout "$timeout_seconds" vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
grep -v '^VCD\|^\$finish\|finish called' "$work/run.log"
echo "run: $(( $(date +%s) - start )) s, log in $work/run.log"
[[ $status -eq 124 ]] && fail "simulation timed out after $timeout_seconds s"
[[ $status -eq 0 ]] || fail "simulation exited with $status"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

last=$(grep -E '^(PASS|FAIL)$' "$work/run.log" | tail -n 1)
if [[ "$last" == "PASS" ]] && ! grep -q '^FAIL' "$work/run.log"; then
  echo "PASS no control output unknown after reset"
  exit 0
fi
fail "control outputs unknown or AXI access failed"
