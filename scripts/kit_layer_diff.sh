#!/usr/bin/env bash
# ===========================================================================
# kit_layer_diff.sh  Kit layer as the only RTL between builds
# ===========================================================================
# Usage: scripts/kit_layer_diff.sh [IHP_KIT_FOLDER SKY130_KIT_FOLDER]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

ihp_kit=${1:-rtl/kit/ihp}
sky130_kit=${2:-rtl/kit/sky130}
work=${BUILD_ROOT:-build}/checks/kit_layer
mkdir -p "$work"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# ---------------------------------------------------------------------------
# File lists of both builds
# ---------------------------------------------------------------------------

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/ihp_files.txt" \
  || fail "design.json: file list not readable"

# ref_files as flow/flow.mk expands it for the reference synthesis
printf 'print-ref-files:\n\t@echo $(ref_files)\n' \
  | make -s --no-print-directory -f flow/flow.mk -f - print-ref-files | tr ' ' '\n' | sed '/^$/d' \
  > "$work/sky130_files.txt" || fail "flow/flow.mk: ref_files not readable"

ihp_count=$(wc -l < "$work/ihp_files.txt")
sky130_count=$(wc -l < "$work/sky130_files.txt")
echo "files: IHP build $ihp_count, sky130 reference $sky130_count"
[[ $ihp_count -gt 0 && $ihp_count -eq $sky130_count ]] || fail "file lists differ in length"

# Pairs in order: kit files swap folders, every other file is the same path
kit_pairs=0
shared_files=0
while read -r ihp_file sky130_file; do
  [[ -f "$ihp_file" ]] || fail "$ihp_file missing"
  [[ -f "$sky130_file" ]] || fail "$sky130_file missing"
  case "$ihp_file" in
    rtl/kit/ihp/*)
      kit_pairs=$((kit_pairs + 1))
      [[ "$sky130_file" == "rtl/kit/sky130/${ihp_file#rtl/kit/ihp/}" ]] \
        || fail "kit file $ihp_file pairs with $sky130_file"
      ;;
    rtl/kit/*)
      fail "$ihp_file: kit file outside rtl/kit/ihp in the IHP build"
      ;;
    *)
      shared_files=$((shared_files + 1))
      [[ "$sky130_file" == "$ihp_file" ]] || fail "$ihp_file pairs with $sky130_file"
      ;;
  esac
done < <(paste -d ' ' "$work/ihp_files.txt" "$work/sky130_files.txt")
echo "pairs: $kit_pairs kit files, $shared_files shared files"

# Every kit file takes part in its build
for kit_file in rtl/kit/ihp/*.sv; do
  grep -qx "$kit_file" "$work/ihp_files.txt" || fail "$kit_file is not in design.json"
done
for kit_file in rtl/kit/sky130/*.sv; do
  grep -qx "$kit_file" "$work/sky130_files.txt" || fail "$kit_file is not in ref_files"
done

# Kit cells appear only in the kit layer
grep -v '^rtl/kit/' "$work/ihp_files.txt" > "$work/shared_files.txt"
if grep -nE '\b(sg13g2_[a-z0-9_]+|sky130_[a-z0-9_]+|RM_IHPSG13_[A-Za-z0-9_]+)\b' \
     $(cat "$work/shared_files.txt") > "$work/kit_cells_in_shared.txt"; then
  fail "kit cells outside the kit layer: $(head -3 "$work/kit_cells_in_shared.txt" | tr '\n' ' ')"
fi

# ---------------------------------------------------------------------------
# Module ports of both kit folders
# ---------------------------------------------------------------------------

ihp_lib=$PDK_ROOT/ihp-sg13g2/libs.ref
sky130_lib=$PDK_ROOT/sky130A/libs.ref

if ! yosys -q -l "$work/ihp_yosys.log" -p "
    read_liberty -lib $ihp_lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $ihp_lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $ihp_lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang $ihp_kit/*.sv
    write_json $work/ihp_kit.json" > /dev/null 2>&1; then
  fail "yosys could not read $ihp_kit (log in $work/ihp_yosys.log)"
fi

if ! yosys -q -l "$work/sky130_yosys.log" -p "
    read_liberty -lib $sky130_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    read_liberty -lib $sky130_lib/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_slang $sky130_kit/*.sv
    write_json $work/sky130_kit.json" > /dev/null 2>&1; then
  fail "yosys could not read $sky130_kit (log in $work/sky130_yosys.log)"
fi

if [[ -s $work/ihp_kit.json && -s $work/sky130_kit.json ]]; then
  python3 - "$work/ihp_kit.json" "$work/sky130_kit.json" <<'EOF' || failures=$((failures + 1))
import json
import sys

# Kit modules and their ports: name, direction, width
def kit_modules(path):
    modules = {}
    for name, module in json.load(open(path))["modules"].items():
        if "blackbox" in module.get("attributes", {}):
            continue
        modules[name] = {port: (value["direction"], len(value["bits"])) for port, value in module["ports"].items()}
    return modules

ihp = kit_modules(sys.argv[1])
sky130 = kit_modules(sys.argv[2])
problems = []
if len(ihp) != 4:
    problems.append(f"IHP kit holds {len(ihp)} modules, not 4: {sorted(ihp)}")
if sorted(ihp) != sorted(sky130):
    problems.append(f"module names differ: IHP {sorted(ihp)}, sky130 {sorted(sky130)}")
for name in sorted(set(ihp) & set(sky130)):
    for port in sorted(set(ihp[name]) | set(sky130[name])):
        left = ihp[name].get(port, "missing")
        right = sky130[name].get(port, "missing")
        if left != right:
            problems.append(f"{name}.{port}: IHP {left}, sky130 {right}")
    print(f"module {name:12s} {len(ihp[name])} ports in IHP, {len(sky130[name])} in sky130")
for problem in problems:
    print(f"FAIL {problem}")
sys.exit(1 if problems else 0)
EOF
fi

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if [[ $failures -eq 0 ]]; then
  echo "PASS kit layer is the only RTL that differs"
  exit 0
fi
echo "FAIL kit layer check, $failures failed items"
exit 1
