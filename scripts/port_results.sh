#!/usr/bin/env bash
# ===========================================================================
# port_results.sh  IHP and sky130 netlists against each other
# ===========================================================================
# Usage: scripts/port_results.sh [IHP_RECORD SKY130_RECORD]
#   With two record files, only the comparisons are run on them.
#   Netlists come from BUILD_ROOT (default build).

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build_root=${BUILD_ROOT:-build}
work=$build_root/checks/port_results
threads=${CHECK_THREADS:-4}
jobs=$(( threads > 1 ? threads / 2 : 1 ))
timeout_seconds=900
mkdir -p "$work"
failures=0

fail() {
  echo "FAIL $*"
  exit 1
}

lanes=$(sed -n 's/.*localparam int SWEEP_LANES *= *\([0-9]*\);.*/\1/p' rtl/stilt_pkg.sv)
[[ -n "$lanes" ]] || fail "SWEEP_LANES not found in rtl/stilt_pkg.sv"
model_dmd=tests/cases/workload_l$lanes.dmd
model_results=tests/cases/workload_l$lanes.res
model_map=tests/cases/workload_l${lanes}_1.map
for file in "$model_dmd" "$model_results" "$model_map"; do
  [[ -f "$file" ]] || fail "$file missing"
done

if [[ $# -eq 2 ]]; then
  ihp_record=$1
  sky130_record=$2
  [[ -f "$ihp_record" && -f "$sky130_record" ]] || fail "record files not readable"
else
  command -v verilator > /dev/null || fail "verilator not found"
  command -v yosys > /dev/null || fail "yosys not found"
  rm -rf "$work"/*.txt "$work"/*.log "$work"/*.v "$work"/obj_*

  # -------------------------------------------------------------------------
  # Netlists
  # -------------------------------------------------------------------------

  # The routed netlists once both levels have one, else the synthesized
  if [[ -f $build_root/acq_branch/final.v && -f $build_root/stilt_acq/final.v ]]; then
    ihp_netlists=("$build_root/stilt_acq/final.v" "$build_root/acq_branch/final.v")
    echo "IHP netlist: routed (${ihp_netlists[0]} with ${ihp_netlists[1]})"
  else
    ihp_netlists=("$build_root/stilt_acq/synth.v" "$build_root/acq_branch/synth.v")
    echo "IHP netlist: synthesized, no routed netlist yet (${ihp_netlists[0]} with ${ihp_netlists[1]})"
  fi
  sky130_netlist=$build_root/ref/stilt_acq_sky130.v
  echo "sky130 netlist: $sky130_netlist"
  for file in "${ihp_netlists[@]}" "$sky130_netlist"; do
    [[ -f "$file" ]] || fail "$file missing (make synth LEVEL=..., make ref)"
  done

  # RTL of both kits: design.json, and ref_files as flow/flow.mk expands it
  mapfile -t ihp_rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t sky130_rtl < <(printf 'print-ref-files:\n\t@echo $(ref_files)\n' \
    | make -s --no-print-directory -f flow/flow.mk -f - print-ref-files | tr ' ' '\n' | sed '/^$/d')
  [[ ${#ihp_rtl[@]} -gt 0 && ${#sky130_rtl[@]} -gt 0 ]] || fail "RTL file lists not readable"

  # A netlist older than its own level's sources is not judged. The
  # branch's netlist is held to the branch's RTL alone, since its stages
  # are not run again when only the top's RTL changes.
  mapfile -t branch_rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/acq_branch.json"))["files"]))')
  [[ ${#branch_rtl[@]} -gt 0 ]] || fail "branch RTL file list not readable"
  for source in "${ihp_rtl[@]}" flow/synth.tcl; do
    [[ "$source" -nt "${ihp_netlists[0]}" ]] && fail "${ihp_netlists[0]} is older than $source (make synth or the routing stages)"
  done
  for source in "${branch_rtl[@]}" flow/synth.tcl; do
    [[ "$source" -nt "${ihp_netlists[1]}" ]] && fail "${ihp_netlists[1]} is older than $source (make synth or the routing stages)"
  done
  for source in "${sky130_rtl[@]}" flow/ref_synth.tcl; do
    [[ "$source" -nt "$sky130_netlist" ]] && fail "$sky130_netlist is older than $source (make ref)"
  done

  cp "${ihp_netlists[0]}" "$work/ihp_top.v"
  cp "${ihp_netlists[1]}" "$work/ihp_branch.v"
  cp "$sky130_netlist" "$work/sky130.v"

  # -------------------------------------------------------------------------
  # Models
  # -------------------------------------------------------------------------

  ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  ihp_cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
  sky130_cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  sky130_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

  # Netlist cells come from the typical Liberty of each kit, and the clock
  # gates from the kits' Verilog, which Liberty gives no function for. The
  # kits' Verilog flops fail in Verilator: IHP's take their reset through
  # $recrem, whose delayed signal Verilator leaves at 0, so every flop stays
  # in reset; sky130's update Q in the same time step as the clock, since
  # Verilator drops the UNIT_DELAY of a primitive, so flops behind a clock
  # gate take the new value of flops before it.
  ihp_liberty=$ihp_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  sky130_liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  for kit in ihp sky130; do
    liberty=${kit}_liberty
    yosys -q -p "read_liberty -ignore_miss_func ${!liberty}
                 write_verilog -noattr $work/${kit}_cells.v" > "$work/${kit}_cells.log" 2>&1 \
      || fail "yosys could not write $kit cell models from Liberty (log in $work/${kit}_cells.log)"
  done

  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$ihp_cells/verilog/sg13g2_stdcell.v" > "$work/ihp_clock_gate.v"
  verilator -E -P +define+FUNCTIONAL +define+UNIT_DELAY= "$sky130_cells/sky130_fd_sc_hd.v" 2> /dev/null \
    | awk '/^ *module sky130_fd_sc_hd__sdlclkp_1 /,/^ *endmodule/' > "$work/sky130_clock_gate.v"
  grep -q 'endmodule' "$work/ihp_clock_gate.v" || fail "sg13g2_slgcp_1 not found in the kit's Verilog"
  grep -q 'endmodule' "$work/sky130_clock_gate.v" || fail "sky130_fd_sc_hd__sdlclkp_1 not found in the kit's Verilog"

  ihp_rtl_models=(
    "$ihp_sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$ihp_cells/verilog/sg13g2_udp.v"
    "$work/ihp_clock_gate.v"
  )
  ihp_gate_models=("${ihp_rtl_models[@]}" "$work/ihp_cells.v")
  sky130_rtl_models=(
    "$sky130_sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    "$sky130_cells/primitives.v"
    "$work/sky130_clock_gate.v"
  )
  sky130_gate_models=("${sky130_rtl_models[@]}" "$work/sky130_cells.v")
  for file in "${ihp_gate_models[@]}" "${sky130_gate_models[@]}"; do
    [[ -f "$file" ]] || fail "$file missing"
  done

  # -------------------------------------------------------------------------
  # Builds and runs
  # -------------------------------------------------------------------------

  flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL -j "$jobs"
         --top-module port_record_tb -o port_record_tb)
  bench=(tb/stilt_acq_tb.sv scripts/port_record_tb.sv)

  build() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    if verilator "${flags[@]}" --Mdir "$work/obj_$name" "$@" > "$work/build_$name.log" 2>&1; then
      echo "build $name: $(( $(date +%s) - start )) s"
    else
      grep '%Error' "$work/build_$name.log" | head -5
      echo "build $name: failed (log in $work/build_$name.log)"
    fi
  }

  # The SRAM model of sky130 prints every access, so those lines are dropped
  run() {
    local name=$1
    local start
    start=$(date +%s)
    [[ -x "$work/obj_$name/port_record_tb" ]] || return
    timeout "$timeout_seconds" "$work/obj_$name/port_record_tb" +test=workload +period_ns=8.68 \
      "+record=$work/record_$name.txt" 2>&1 | grep -v ' Reading \| Writing ' > "$work/run_$name.log"
    echo "run $name: $(( $(date +%s) - start )) s, $(grep -E '^BENCH (PASS|FAIL)' "$work/run_$name.log" | tail -n 1)"
  }

  # The sky130 netlist builds longest, beside the other three in turn
  build gate_sky130 "${sky130_gate_models[@]}" rtl/stilt_pkg.sv "$work/sky130.v" "${bench[@]}" &
  build rtl_ihp "${ihp_rtl_models[@]}" "${ihp_rtl[@]}" "${bench[@]}"
  run rtl_ihp
  build rtl_sky130 "${sky130_rtl_models[@]}" "${sky130_rtl[@]}" "${bench[@]}"
  run rtl_sky130
  build gate_ihp "${ihp_gate_models[@]}" rtl/stilt_pkg.sv "$work/ihp_top.v" "$work/ihp_branch.v" "${bench[@]}"
  run gate_ihp
  wait
  run gate_sky130

  for name in rtl_ihp rtl_sky130 gate_ihp gate_sky130; do
    [[ -f "$work/record_$name.txt" ]] || fail "$name: no record (logs in $work)"
    grep -q '^BENCH PASS' "$work/run_$name.log" || { echo "FAIL $name: the testbench did not pass"; failures=$((failures + 1)); }
  done

  # -------------------------------------------------------------------------
  # sky130 kit against the IHP kit, in RTL
  # -------------------------------------------------------------------------

  if cmp -s "$work/record_rtl_ihp.txt" "$work/record_rtl_sky130.txt"; then
    echo "PASS sky130 kit gives the IHP kit's cycle behavior in RTL ($(wc -l < "$work/record_rtl_ihp.txt") lines)"
  else
    echo "FAIL sky130 kit differs from the IHP kit in RTL:"
    diff "$work/record_rtl_ihp.txt" "$work/record_rtl_sky130.txt" | head -10
    failures=$((failures + 1))
  fi

  ihp_record=$work/record_gate_ihp.txt
  sky130_record=$work/record_gate_sky130.txt
fi

# ---------------------------------------------------------------------------
# IHP netlist against sky130 netlist
# ---------------------------------------------------------------------------

if cmp -s "$ihp_record" "$sky130_record"; then
  echo "PASS IHP and sky130 records agree: $(grep -c ' dmd_' "$ihp_record") dmd_* changes, $(grep -c ' map ' "$ihp_record") map reads"
else
  echo "FAIL IHP and sky130 records differ (< IHP, > sky130):"
  diff "$ihp_record" "$sky130_record" | head -10
  failures=$((failures + 1))
fi

# ---------------------------------------------------------------------------
# Each netlist against the model
# ---------------------------------------------------------------------------

for record in "$ihp_record" "$sky130_record"; do
  python3 - "$record" "$model_dmd" "$model_results" "$model_map" <<'EOF' || failures=$((failures + 1))
import sys

record_path, dmd_path, results_path, map_path = sys.argv[1:]

def data_lines(path):
    return [line.split() for line in open(path) if line.strip() and not line.startswith("#")]

# dmd_* changes up to the run's last edge, where the model stops
results = dict(line[:2] for line in data_lines(results_path))
last = int(results["END"])
record = data_lines(record_path)
changes = [(int(edge), field, int(value, 16)) for edge, field, value in
           (line[:3] for line in record if line[1].startswith("dmd_")) if int(edge) <= last]
expected = [(int(edge), field, int(value, 16)) for edge, field, value in data_lines(dmd_path)]
problems = []
for index in range(max(len(changes), len(expected))):
    seen = changes[index] if index < len(changes) else None
    wanted = expected[index] if index < len(expected) else None
    if seen != wanted:
        problems.append(f"dmd change {index}: {seen}, model {wanted}")

# Map reads after the decision, entry by entry
done = int(results["done.1"])
entries = [int(line[0], 16) for line in data_lines(map_path)]
reads = [(int(line[0]), int(line[2]), int(line[3], 16), int(line[4])) for line in record if line[1] == "map"]
after = [read for read in reads if read[0] > done]
for edge, entry, value, response in after:
    if response != 0 or value != entries[entry]:
        problems.append(f"map entry {entry} read at edge {edge}: 0x{value:08X} response {response}, "
                        f"model 0x{entries[entry]:08X}")
if len(after) != len(entries):
    problems.append(f"{len(after)} map reads after done.1, model map has {len(entries)} entries")

for problem in problems[:10]:
    print(f"FAIL {record_path}: {problem}")
verdict = "FAIL" if problems else "PASS"
print(f"{verdict} {record_path} against the model: {len(changes)} dmd_* changes to edge {last}, {len(after)} map "
      f"reads after edge {done}, {len(problems)} differences")
sys.exit(1 if problems else 0)
EOF
done

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if [[ $failures -eq 0 ]]; then
  echo "PASS port results hold"
  exit 0
fi
echo "FAIL port results, $failures failed comparisons"
exit 1
