#!/usr/bin/env bash
# ===========================================================================
# scan_shift.sh  Scan shift simulation through every chain, both levels
# ===========================================================================
# Usage: scripts/scan_shift.sh [BRANCH_NETLIST TOP_NETLIST]
#   Without arguments the netlists are written from the latest databases.
#   Databases and chain reports come from BUILD_ROOT (default build).

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build_root=${BUILD_ROOT:-build}
work=$build_root/checks/scan_shift
threads=${CHECK_THREADS:-4}
timeout_seconds=300
mkdir -p "$work"
rm -rf "$work"/*.v "$work"/*.log "$work"/*_lengths.txt "$work"/obj_*
failures=0

fail() {
  echo "FAIL $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v openroad > /dev/null || fail "openroad not found"
command -v yosys > /dev/null || fail "yosys not found"

# ---------------------------------------------------------------------------
# Netlists with the stitched chains
# ---------------------------------------------------------------------------

# The final database once it exists, else the placed one
for level in acq_branch stilt_acq; do
  database=$build_root/$level/final.odb
  [[ -f "$database" ]] || database=$build_root/$level/place.odb
  [[ -f "$database" ]] || fail "$level: no placed or final database in $build_root/$level"
  report=$build_root/$level/reports/scan_chains.txt
  [[ -f "$report" ]] || fail "$report missing"
  cp "$report" "$work/${level}_chains.txt"
  echo "$level: $database, chains from $report"

  if [[ $# -eq 2 ]]; then
    continue
  fi
  cp "$database" "$work/$level.odb"
  printf 'read_db %s\nwrite_verilog %s\n' "$work/$level.odb" "$work/$level.v" > "$work/write_$level.tcl"
  openroad -no_init -no_splash -exit -threads 1 "$work/write_$level.tcl" > "$work/write_$level.log" 2>&1 \
    || fail "openroad could not write the $level netlist (log in $work/write_$level.log)"
  rm -f "$work/$level.odb"
done

if [[ $# -eq 2 ]]; then
  cp "$1" "$work/acq_branch.v" || fail "$1 not readable"
  cp "$2" "$work/stilt_acq.v" || fail "$2 not readable"
  echo "netlists: $1 and $2"
fi

# ---------------------------------------------------------------------------
# Expected lengths
# ---------------------------------------------------------------------------

# Top bits 7 to 0 are its own chains, bits 8 + 8b + k chain k of u_branchb
awk 'NR > 1 && NF >= 3 {print $1, $3}' "$work/acq_branch_chains.txt" > "$work/acq_branch_expected.txt"
awk 'NR > 1 && NF >= 3 {print $1, $3}' "$work/stilt_acq_chains.txt" > "$work/stilt_acq_expected.txt"
for branch in 0 1 2 3; do
  awk -v base=$((8 + 8 * branch)) '{print base + $1, $2}' "$work/acq_branch_expected.txt" >> "$work/stilt_acq_expected.txt"
done
[[ $(wc -l < "$work/acq_branch_expected.txt") -eq 8 ]] || fail "acq_branch report does not list 8 chains"
[[ $(wc -l < "$work/stilt_acq_expected.txt") -eq 40 ]] || fail "stilt_acq report and acq_branch report do not give 40 chains"

# ---------------------------------------------------------------------------
# Simulation at each level
# ---------------------------------------------------------------------------

# Cell models from the typical Liberty, because Verilator leaves the
# delayed reset of the kit's Verilog flops ($recrem) at 0 and so holds
# every flop in reset. Liberty has no function for the clock gate, whose
# kit model works in Verilator and is taken from the kit's Verilog.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
yosys -q -p "read_liberty -ignore_miss_func $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
             write_verilog -noattr $work/sg13g2_cells.v" > "$work/cells.log" 2>&1 \
  || fail "yosys could not write cell models from Liberty (log in $work/cells.log)"
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/verilog/sg13g2_stdcell.v" > "$work/sg13g2_slgcp_1.v"
grep -q '^endmodule' "$work/sg13g2_slgcp_1.v" || fail "sg13g2_slgcp_1 not found in the kit's Verilog"
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/verilog/sg13g2_udp.v"
  "$work/sg13g2_slgcp_1.v"
  "$work/sg13g2_cells.v"
)

for level in acq_branch stilt_acq; do
  start=$(date +%s)
  if [[ $level == stilt_acq ]]; then
    netlists=("$work/stilt_acq.v" "$work/acq_branch.v")
    define=+define+SCAN_TOP
  else
    netlists=("$work/acq_branch.v")
    define=
  fi

  # Verilator, because in Icarus flops with no delay on Q lose bits
  # behind gated clocks
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        +define+FUNCTIONAL $define -j "$threads" -O1 \
        --top-module scan_shift_tb --Mdir "$work/obj_$level" -o scan_shift_tb \
        "${models[@]}" "${netlists[@]}" scripts/scan_shift_tb.sv > "$work/build_$level.log" 2>&1; then
    grep '%Error' "$work/build_$level.log" | head -10
    fail "$level: Verilator could not build the bench (log in $work/build_$level.log)"
  fi
  built=$(date +%s)

  timeout "$timeout_seconds" "$work/obj_$level/scan_shift_tb" > "$work/run_$level.log" 2>&1
  status=$?
  [[ $status -eq 124 ]] && fail "$level: simulation timed out after $timeout_seconds s"
  [[ $status -eq 0 ]] || fail "$level: simulation exited with $status (log in $work/run_$level.log)"
  echo "$level: build $((built - start)) s, shift $(( $(date +%s) - built )) s"

  # Measured against reported lengths
  grep '^chain ' "$work/run_$level.log" | awk '{print $2, $4}' > "$work/${level}_lengths.txt"
  [[ $(wc -l < "$work/${level}_expected.txt") -eq $(wc -l < "$work/${level}_lengths.txt") ]] \
    || fail "$level: $(wc -l < "$work/${level}_lengths.txt") chains measured"
  printf '%-10s %5s %8s %8s\n' "$level" chain report measured
  while read -r chain expected measured; do
    if [[ "$measured" == "$expected" ]]; then
      verdict=PASS
    else
      verdict=FAIL
      failures=$((failures + 1))
    fi
    printf '%-10s %5s %8s %8s\n' "$verdict" "$chain" "$expected" "$measured"
  done < <(join <(sort -k1,1 "$work/${level}_expected.txt") <(sort -k1,1 "$work/${level}_lengths.txt") | sort -n)
done

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if [[ $failures -eq 0 ]]; then
  echo "PASS every chain shifts through its reported length"
  exit 0
fi
echo "FAIL $failures chains do not shift through their reported length"
exit 1
