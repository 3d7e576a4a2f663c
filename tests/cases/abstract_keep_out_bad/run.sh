#!/usr/bin/env bash
# ===========================================================================
# run.sh  Abstract keep-out check fails on each bad input
# ===========================================================================

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
check=$root/scripts/check_abstract.py
failures=0

expect() {
  local want=$1 name=$2 expected=$3
  local log
  log=$(python3 "$check" "$here/$name" 2>&1)
  local result=$?
  if [[ $want == fail && $result -ne 0 ]] && grep -q -- "$expected" <<< "$log"; then
    echo "ok   $name: failed with '$(grep -m1 -- "$expected" <<< "$log")'"
  elif [[ $want == pass && $result -eq 0 ]]; then
    echo "ok   $name: passed"
  else
    echo "BAD  $name: exit $result, expected to $want with '$expected'"
    echo "$log" | sed 's/^/     /'
    failures=$((failures + 1))
  fi
}

expect fail whole_die.lef "obstruction shapes on Metal1 over the keep-out"
expect fail no_overlap.lef "no OVERLAP outline"
expect fail overlap_over_keep_out.lef "the OVERLAP outline covers the keep-out"
expect fail metal3_corner.lef "obstruction shapes on Metal3 over the keep-out"
expect fail no_topmetal2.lef "TopMetal2 covers"
expect fail missing.lef "cannot read"
expect pass good.lef ""

if [[ $failures -ne 0 ]]; then
  echo "FAIL abstract_keep_out_bad: $failures inputs not judged as expected"
  exit 1
fi
echo "PASS abstract_keep_out_bad: every bad input failed and the good one passed"
