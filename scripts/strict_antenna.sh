#!/usr/bin/env bash
# ===========================================================================
# strict_antenna.sh  Kit antenna deck without credit for higher drivers
# ===========================================================================
# Usage: scripts/strict_antenna.sh GDS TOPCELL [WORKDIR]

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

[[ $# -eq 2 || $# -eq 3 ]] || fail "usage: scripts/strict_antenna.sh GDS TOPCELL [WORKDIR]"
gds=$1
topcell=$2
work=${3:-$root/build/checks/strict_antenna}
timeout_seconds=${STRICT_ANTENNA_TIMEOUT:-3600}
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Tools and inputs
for tool in klayout python3 timeout realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -f $decks/antenna.drc ]] || fail "kit deck $decks/antenna.drc missing"
[[ -f $gds ]] || fail "$gds missing"
mkdir -p "$work" || fail "cannot create $work"

# klayout takes a relative report path from the GDS folder, so all paths go absolute.
gds=$(realpath "$gds")
work=$(realpath "$work")
deck=$work/strict.drc
report=$work/antenna.lyrdb
log=$work/klayout.log
rm -f "$deck" "$report" "$log"

# Stricter deck
# The kit deck flags a net's diode with every metal joined, so a driver reached only higher up
# excuses the lower layers. The copy zeroes a layer's ratio only if the layers so far reach a diode.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck" || fail "cannot write $deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF -- "$edit" "$deck" || fail "kit deck changed, edit \"$edit\" did not take in $deck"
done

# Deck run
start=$SECONDS
timeout --kill-after=60 "$timeout_seconds" klayout -b -r "$deck" \
  -rd input="$gds" -rd topcell="$topcell" -rd report="$report" > "$log" 2>&1
status=$?
[[ $status -ne 124 && $status -ne 137 ]] || fail "klayout timed out after $timeout_seconds s (log $log)"
[[ $status -eq 0 ]] || fail "klayout exited $status (log $log)"

# An error while saving the report still exits 0.
! grep -q '^ERROR' "$log" || fail "klayout error: $(grep -m1 '^ERROR' "$log")"
[[ -s $report ]] || fail "no report $report (log $log)"
echo "deck run: $((SECONDS - start)) s on $gds ($topcell), report $report"

# Report verdict
python3 - "$report" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

ALLOWANCE_LIMIT = 200.0
ALLOWANCE_RATIO = 220.0
GEOMETRY = ("polygon:", "box:", "edge:", "edge-pair:", "path:", "text:")

# Cumulative ratio names as antenna.drc puts them
METAL_TAGS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_TAGS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_TAGS = {f"Ant.{rule}_{layer}": tag
              for rules, tags in (("be", METAL_TAGS), ("df", VIA_TAGS))
              for rule in rules for layer, tag in tags.items()}
EXPECTED = set(RATIO_TAGS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def verdict(path):
    root = ET.parse(path).getroot()
    categories, items = root.find("categories"), root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        fail(f"{path}: no categories or items section")
    limits = {}
    for category in categories.findall("category"):
        match = re.search(r"[:=] *([0-9.]*[0-9])\.?$", category.findtext("description", ""))
        limits[category.findtext("name")] = float(match.group(1)) if match else None
    if EXPECTED - set(limits):
        fail(f"{path}: rules missing from the report: {' '.join(sorted(EXPECTED - set(limits)))}")

    # Net properties reach the report as tagged values, "[#sum_m1_m2] float: 620.3". Items
    # from antenna_check (Ant.a, Ant.c) carry no ratio, so they always fail.
    found = {}
    for item in items.findall("item"):
        name = item.findtext("category", "").strip("'")
        if name not in limits:
            fail(f"{path}: item in unknown rule {name!r}")
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = re.fullmatch(r"\[#(\w+)\] (?:float|int): (\S+)", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif not text.startswith(GEOMETRY):
                fail(f"{path}: unparsed value {text!r} in {name}")
        count = int(item.findtext("multiplicity", "1"))
        found.setdefault(name, []).append((count, ratios.get(RATIO_TAGS.get(name))))

    # Ratios up to 220 stand only on rules whose limit is 200; the via rules get no allowance.
    violations = allowed = 0
    for name in sorted(found):
        total = sum(count for count, _ in found[name])
        known = [ratio for _, ratio in found[name] if ratio is not None]
        within = sum(count for count, ratio in found[name]
                     if limits[name] == ALLOWANCE_LIMIT and ratio is not None and ratio <= ALLOWANCE_RATIO)
        largest = f"largest ratio {max(known):.1f}" if known else "no ratio in report"
        print(f"{name:16s} violations {total:4d}, {largest}, limit {limits[name]}, {within} at {ALLOWANCE_RATIO:g} or less")
        violations += total
        allowed += within

    if violations > allowed:
        fail(f"strict antenna: {violations} violations in {len(found)} rules, {violations - allowed} over the allowance")
    print(f"PASS strict antenna: {violations} violations in {len(limits)} rules, none over the allowance")


try:
    verdict(sys.argv[1])
except (ET.ParseError, OSError, ValueError) as error:
    fail(f"report not parsed: {error}")
EOF
