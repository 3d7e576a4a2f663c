#!/usr/bin/env bash
# ===========================================================================
# run.sh  Strict antenna check on a long wire without diode
# ===========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

work=build/checks/strict_antenna/strict_antenna_bad
gds=$work/antenna_bad.gds
rm -rf "$work"
mkdir -p "$work"

# Inverter on 500 um of Metal2
if ! "${PYTHON_EXE:-python3}" tests/cases/strict_antenna_bad/make_bad.py "$gds" > "$work/make_bad.log" 2>&1; then
  cat "$work/make_bad.log"
  echo "FAIL cannot build $gds (PYTHON_EXE needs the klayout module)"
  exit 1
fi
cat "$work/make_bad.log"

# The check must fail on an antenna rule
scripts/strict_antenna.sh "$gds" antenna_bad "$work" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [[ $status -ne 1 ]] \
   || ! grep -Eq '^Ant\.b_Metal2 +violations +[1-9][0-9]*, largest ratio [0-9.]+,' "$work/check.log" \
   || ! grep -q '^FAIL strict antenna: .* over the allowance$' "$work/check.log"; then
  echo "FAIL strict_antenna.sh did not fail the wire on Ant.b_Metal2 (exit $status, log $work/check.log)"
  exit 1
fi
echo "PASS strict_antenna.sh failed the inverter on 500 um of Metal2"
