#!/usr/bin/env bash
# ===========================================================================
# run.sh  Scan shift check on a branch with one chain cut
# ===========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

case_dir=tests/cases/scan_shift_bad
build_root=${BUILD_ROOT:-build}
work=$build_root/checks/scan_shift_bad
rm -rf "$work"
mkdir -p "$work"

# Netlists from the databases that scripts/scan_shift.sh reads
for level in acq_branch stilt_acq; do
  database=$build_root/$level/final.odb
  [[ -f "$database" ]] || database=$build_root/$level/place.odb
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$work/$level.v" > "$work/write_$level.tcl"
  openroad -no_init -no_splash -exit -threads 1 "$work/write_$level.tcl" > "$work/write_$level.log" 2>&1 \
    || { echo "FAIL openroad could not write the $level netlist"; exit 1; }
done

# One scan input of the branch left open
"$case_dir/cut_scan.sh" "$work/acq_branch.v" "$work/acq_branch_cut.v" 100 \
  || { echo "FAIL no scan flop to cut"; exit 1; }

# The check must fail on it
if scripts/scan_shift.sh "$work/acq_branch_cut.v" "$work/stilt_acq.v"; then
  echo "FAIL scan_shift.sh passed a branch with a cut chain"
  exit 1
fi
echo "PASS scan_shift.sh failed the branch with a cut chain"
