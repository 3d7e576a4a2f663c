#!/usr/bin/env bash
# ===========================================================================
# run.sh  Kit layer check on a sky130 kit without a port
# ===========================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

case_dir=tests/cases/kit_layer_bad
work=${BUILD_ROOT:-build}/checks/kit_layer_bad

# Patched copy of the sky130 kit
rm -rf "$work"
mkdir -p "$work"
cp -r rtl/kit/sky130 "$work/sky130"
patch -s -d "$work/sky130" -p1 < "$case_dir/no_wmask.patch" || { echo "FAIL patch does not apply"; exit 1; }

# The check must fail on it
if scripts/kit_layer_diff.sh rtl/kit/ihp "$work/sky130"; then
  echo "FAIL kit_layer_diff.sh passed a kit without sram_512x64.wmask"
  exit 1
fi
echo "PASS kit_layer_diff.sh failed the kit without sram_512x64.wmask"
