#!/usr/bin/env bash
# ===========================================================================
# run.sh  Views annotation check fails on each bad input
# ===========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

build=${VIEWS_BUILD:-${BUILD_ROOT:-build}}
views=$build/acq_branch/views
work=${CASE_DIR:-$build/postroute/cases/views_annotation_bad}
rm -rf "$work"
mkdir -p "$work"
failures=0

for file in "$views/acq_branch.v" "$views/acq_branch_slow.spef"; do
  [[ -f $file ]] || { echo "FAIL $file is missing, build the branch views first (make views LEVEL=acq_branch)"; exit 1; }
done

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# The SPEF without the first D_NET that has a load besides its driver
awk '
  /^\*D_NET / && !done { held = $0 "\n"; inside = 1; pins = 0; next }
  inside && /^\*[IP] / { pins++ }
  inside { held = held $0 "\n"; if ($0 ~ /^\*END/) { inside = 0; if (pins >= 2) { done = 1; print held > "/dev/stderr" } else printf "%s", held } ; next }
  { print }
' "$views/acq_branch_slow.spef" > "$work/one_net_removed.spef" 2> "$work/removed_net.txt"
removed=$(head -1 "$work/removed_net.txt")
[[ -n $removed ]] || { echo "FAIL no D_NET with a load found in $views/acq_branch_slow.spef"; exit 1; }
echo "removed: $removed"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

expect_failure() {
  local name=$1 expected=$2
  shift 2
  env "$@" LEVEL=acq_branch CORNER=slow VIEW_DIR="$views" REPORT="$work/$name.rpt" \
    timeout 1800 sta -no_init -no_splash -threads 2 -exit flow/views_check.tcl > "$work/$name.log" 2>&1
  local result=$?
  if [[ $result -ne 0 ]] && grep -q -- "$expected" "$work/$name.log"; then
    echo "ok   $name: failed with '$(grep -m1 -- "$expected" "$work/$name.log")'"
  else
    echo "BAD  $name: exit $result without '$expected' (log $work/$name.log)"
    failures=$((failures + 1))
  fi
}

expect_failure one_net_removed "drivers without parasitics" CHECK_SPEF="$work/one_net_removed.spef"
expect_failure missing_spef "VIEWS-ERROR: missing" CHECK_SPEF="$work/none.spef"

if [[ $failures -ne 0 ]]; then
  echo "FAIL views_annotation_bad: $failures bad inputs were not failed"
  exit 1
fi
echo "PASS views_annotation_bad: every bad input failed"
