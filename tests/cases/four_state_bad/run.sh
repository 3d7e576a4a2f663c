#!/usr/bin/env bash
# ===========================================================================
# run.sh  Four-state check on an AXI slave without rresp reset
# ===========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

case_dir=tests/cases/four_state_bad
work=${BUILD_ROOT:-build}/checks/four_state_bad

# Patched copy of the AXI slave
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/axi_slave.sv "$work/rtl/"
patch -s -d "$work/rtl" -p1 < "$case_dir/no_rresp_reset.patch" || { echo "FAIL patch does not apply"; exit 1; }

# The check must fail on it
if scripts/four_state.sh "$work/rtl"; then
  echo "FAIL four_state.sh passed an axi_rresp without reset"
  exit 1
fi
echo "PASS four_state.sh failed the axi_rresp without reset"
