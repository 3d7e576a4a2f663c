#!/usr/bin/env bash
# ===========================================================================
# run.sh  Port results check on a record with one change
# ===========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

work=${BUILD_ROOT:-build}/checks/port_results_bad
rm -rf "$work"
mkdir -p "$work"

lanes=$(sed -n 's/.*localparam int SWEEP_LANES *= *\([0-9]*\);.*/\1/p' rtl/stilt_pkg.sv)
done_edge=$(awk '$1 == "done.1" {print $2}' "tests/cases/workload_l$lanes.res")

# A record as the model predicts it: every dmd_* change, then the map read
# entry by entry after the decision
grep -v '^#' "tests/cases/workload_l$lanes.dmd" > "$work/model_record.txt"
grep -v '^#' "tests/cases/workload_l${lanes}_1.map" \
  | awk -v edge="$done_edge" '{printf "%d map %d 0x%s 0\n", edge + 2 + 40 * NR, NR - 1, $1}' \
  >> "$work/model_record.txt"

# The comparison must pass on two copies of it
if ! scripts/port_results.sh "$work/model_record.txt" "$work/model_record.txt"; then
  echo "FAIL port_results.sh failed two equal records that match the model"
  exit 1
fi

# and fail once one dmd_freq value differs
awk '/ dmd_freq / && !changed {$3 = ($3 == "0x00000000") ? "0x00000001" : "0x00000000"; changed = 1} {print}' \
  "$work/model_record.txt" > "$work/changed_record.txt"
if scripts/port_results.sh "$work/model_record.txt" "$work/changed_record.txt"; then
  echo "FAIL port_results.sh passed a record with a changed dmd_freq"
  exit 1
fi
echo "PASS port_results.sh failed the record with a changed dmd_freq"
