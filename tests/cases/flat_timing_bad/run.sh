#!/usr/bin/env bash
# ===========================================================================
# run.sh  Flat timing fails on each bad input
# ===========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

build=${BUILD_ROOT:-build}
work=${CASE_DIR:-$build/postroute/cases/flat_timing_bad}
rm -rf "$work"
mkdir -p "$work"
failures=0

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# The hand-off views of both levels (make views)
branch=$build/acq_branch/views/acq_branch.v
top=$build/stilt_acq/views/stilt_acq.v
branch_spef=$build/acq_branch/views/acq_branch_slow.spef
top_spef=$build/stilt_acq/views/stilt_acq_slow.spef
for file in "$branch" "$top" "$branch_spef" "$top_spef"; do
  [[ -f $file ]] || { echo "FAIL $file is missing, build both levels' views first"; exit 1; }
done
echo "netlists: $branch $top"

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# u_branch2 names a module that no netlist defines
sed 's/^ acq_branch u_branch2 / acq_branch_missing u_branch2 /' "$top" > "$work/top_black_box.v"
grep -q '^ acq_branch_missing u_branch2 ' "$work/top_black_box.v" || { echo "FAIL u_branch2 not found in $top"; exit 1; }

# The branch SPEF without the first D_NET that has a load besides its driver
awk '
  /^\*D_NET / && !done { held = $0 "\n"; inside = 1; pins = 0; next }
  inside && /^\*[IP] / { pins++ }
  inside { held = held $0 "\n"; if ($0 ~ /^\*END/) { inside = 0; if (pins >= 2) done = 1; else printf "%s", held } ; next }
  { print }
' "$branch_spef" > "$work/one_net_removed.spef"
cmp -s "$branch_spef" "$work/one_net_removed.spef" && { echo "FAIL no D_NET removed from $branch_spef"; exit 1; }

# The core clock at 2.0 ns in func
sed 's/^  set clk_period  8\.680$/  set clk_period  2.000/' flow/sdc/stilt_acq.sdc > "$work/tight_clock.sdc"
grep -q 'set clk_period  2.000' "$work/tight_clock.sdc" || { echo "FAIL clock period line not found in the SDC"; exit 1; }

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

expect_failure() {
  local name=$1 expected=$2
  shift 2
  env "$@" FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT="$work/$name" \
    timeout 3600 sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$work/$name.log" 2>&1
  local result=$?
  if [[ $result -ne 0 ]] && grep -q -- "$expected" "$work/$name.log"; then
    echo "ok   $name: failed with '$(grep -m1 -- "$expected" "$work/$name.log")'"
  else
    echo "BAD  $name: exit $result without '$expected' (log $work/$name.log)"
    failures=$((failures + 1))
  fi
}

expect_failure missing_netlist "missing input" \
  FLAT_BRANCH_NETLIST="$work/none.v" FLAT_TOP_NETLIST="$top"
expect_failure no_parasitics "no parasitics for u_branch0" \
  FLAT_BRANCH_NETLIST="$branch" FLAT_TOP_NETLIST="$top"
expect_failure black_box "u_branch2 is not linked to the branch netlist" \
  FLAT_BRANCH_NETLIST="$branch" FLAT_TOP_NETLIST="$work/top_black_box.v" FLAT_NO_PARASITICS=1
expect_failure one_net_removed "drivers without parasitics" \
  FLAT_BRANCH_NETLIST="$branch" FLAT_BRANCH_SPEF="$work/one_net_removed.spef" \
  FLAT_TOP_NETLIST="$top" FLAT_TOP_SPEF="$top_spef"
expect_failure tight_clock "FLAT-ERROR: setup slack" \
  FLAT_BRANCH_NETLIST="$branch" FLAT_TOP_NETLIST="$top" FLAT_SDC="$work/tight_clock.sdc" FLAT_NO_PARASITICS=1

if [[ $failures -ne 0 ]]; then
  echo "FAIL flat_timing_bad: $failures bad inputs were not failed"
  exit 1
fi
echo "PASS flat_timing_bad: every bad input failed"
