#!/bin/sh
# ===========================================================================
# run.sh  Floorplan check on a deliberately broken database
# ===========================================================================
# Usage: tests/cases/floorplan_bad/run.sh GOOD_DATABASE LEVEL

set -u
good=$1
level=$2
out=${FLOORPLAN_BAD_DIR:-build/sdc/floorplan_bad}
bad=$out/${level}_bad.odb
mkdir -p "$out"

GOOD_ODB="$good" BAD_ODB="$bad" openroad -no_init -no_splash -exit \
  tests/cases/floorplan_bad/make_bad.tcl > "$out/${level}_make_bad.log" 2>&1 || {
  echo "FAIL could not break $good (see $out/${level}_make_bad.log)"
  exit 1
}
outline=$(sed -n 's/^outline //p' "$out/${level}_make_bad.log")
if [ "$outline" != two_row ] && [ "$outline" != stacked ]; then
  echo "FAIL make_bad.tcl did not tell the outline of $good"
  exit 1
fi

scripts/check_floorplan.tcl "$bad" "$level" > "$out/${level}_check.log" 2>&1
status=$?
cat "$out/${level}_check.log"

# The check must exit 1 and name each fault
missing=""
for check in macro_orient scan_chains routing_layers; do
  grep -q "^FAIL $check " "$out/${level}_check.log" || missing="$missing $check"
done
if [ "$level" = stilt_acq ]; then
  grep -q "^FAIL keep_out " "$out/${level}_check.log" || missing="$missing keep_out"
fi

# Stacked outline: each added fault fails its own check, which must have
# run, and the turned strip is named among the SRAM faults of macro_orient
if [ "$outline" = stacked ]; then
  if [ "$level" = stilt_acq ]; then
    stacked_checks="pin_sides branch_channel sample_registers"
    grep -q "^ *u_branch3 in R0, planned MX" "$out/${level}_check.log" || missing="$missing macro_orient(u_branch3)"
  else
    stacked_checks="pin_sides pin_rows macro_channel"
  fi
  for check in $stacked_checks; do
    grep "^FAIL $check " "$out/${level}_check.log" | grep -qv "could not be run" || missing="$missing $check"
  done
fi
if [ "$status" -ne 1 ] || [ -n "$missing" ]; then
  echo "FAIL the floorplan check missed the broken input (exit $status, not failed:$missing)"
  exit 1
fi
echo "PASS the floorplan check failed the broken $level database ($outline outline)"
