#!/usr/bin/env bash
# ===========================================================================
# gds_antenna.sh  Antenna ratios of a GDS, with the macros' metal and gates
# ===========================================================================
#
# Usage: scripts/gds_antenna.sh GDS TOPCELL OUT_DIR [THREADS]
#
# OpenROAD's antenna check sees neither the gates and wires inside an SRAM
# or a hardened branch nor a branch's drivers from the top, and the kit's
# antenna deck gives a gate credit for a diode or a driver anywhere on its
# net, even one that only a higher metal joins. This check runs a stricter
# reading of the kit's deck on the whole GDS: for each metal and via layer,
# a gate's net counts as protected only where a diode or a driver joins it
# on that layer or a lower one. The strict deck is made at run time from
# the kit's own in OUT_DIR (nothing of the kit is kept in the repository),
# and every item of every rule is a failure. scripts/antenna_report.py reads
# the report; tests/cases/gds_antenna_bad shows the check failing.

set -u -o pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR [THREADS]" >&2
  exit 2
fi
gds=$1
topcell=$2
out=$3
threads=${4:-4}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL gds antenna $topcell: $*"
  exit 1
}

deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $deck_dir/antenna.drc ]] || fail "the kit's antenna deck $deck_dir/antenna.drc is missing"
[[ -f $gds ]] || fail "no GDS at $gds"
command -v klayout > /dev/null || fail "klayout is not installed"
mkdir -p "$out" || fail "cannot make $out"
# klayout reads a relative report path from the GDS's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/strict.drc" "$out/antenna_drc.log"

# The strict deck: no net-wide diode flag (every gate is judged against
# Ant.b's limit), and each layer's area counts unless a diode or a driver
# (any source or drain area) lies on the net as that layer and those below
# it join it. The script's folder is fixed so that the deck finds the kit's
# rule values.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc" || fail "cannot write the strict deck"

# Each edit must have taken exactly once, or the deck is not the strict one
for edit in "put('has_diode', 0)" '{ "d" => diode, var => eval(layer.to_s) }' \
            "area(d) > 0.16 ? 0 : area(#{var}) / area" "script_dir = '$deck_dir'"; do
  count=$(grep -cF -- "$edit" "$out/strict.drc")
  [[ $count -eq 1 ]] || fail "the strict deck has '$edit' $count times, not once: the kit's deck changed"
done

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$out/antenna_drc.log" > "$out/klayout.log" 2>&1
result=$?
seconds=$(( $(date +%s) - start ))
if [[ $result -ne 0 ]]; then
  tail -20 "$out/klayout.log"
  fail "klayout exited $result after $seconds s (log $out/klayout.log)"
fi
grep -q "Starting cumulative antenna ratio calculations" "$out/klayout.log" \
  || fail "the deck did not reach its cumulative ratios (log $out/klayout.log)"

echo "gds antenna $topcell: strict deck on $gds, $threads threads, $seconds s"
python3 "$here/antenna_report.py" "$out/antenna.lyrdb" "$topcell" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
