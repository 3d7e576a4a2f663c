#!/usr/bin/env bash
# ===========================================================================
# run.sh  IR sum fails on each bad input
# ===========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

work=${BUILD_ROOT:-build}/postroute/cases/ir_levels_bad
rm -rf "$work"
mkdir -p "$work"
python3 tests/cases/ir_levels_bad/make_bad.py "$work" || { echo "FAIL cannot write the cases"; exit 1; }
failures=0

run_case() {
  local name=$1
  shift
  scripts/ir_levels.py --signoff-root "$work/$name" --out "$work/$name/own" "$@" > "$work/$name.log" 2>&1
}

# The control passes
if run_case within; then
  echo "ok   within: passed"
else
  echo "BAD  within: failed (log $work/within.log)"
  failures=$((failures + 1))
fi

expect_failure() {
  local name=$1 expected=$2
  shift 2
  run_case "$name" "$@"
  local result=$?
  if [[ $result -ne 0 ]] && grep -q -- "$expected" "$work/$name.log"; then
    echo "ok   $name: failed with '$(grep -m1 -- "$expected" "$work/$name.log" | sed 's/^ *//')'"
  else
    echo "BAD  $name: exit $result without '$expected' (log $work/$name.log)"
    failures=$((failures + 1))
  fi
}

expect_failure top_over "stilt_acq VDD: 1.300% over its share of 1.0%"
expect_failure sum_over "sum VSS: 2.600% over 2.5%"
expect_failure no_vss_item "no item drop/VSS in ir"
expect_failure bad_row "unparsed voltage"
expect_failure no_data "no sign-off figure and no database" \
  --database acq_branch="$work/none.odb" --database stilt_acq="$work/none.odb" --trial

if [[ $failures -ne 0 ]]; then
  echo "FAIL ir_levels_bad: $failures cases went wrong"
  exit 1
fi
echo "PASS ir_levels_bad: the control passed and every bad input failed"
