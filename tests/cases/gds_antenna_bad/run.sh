#!/usr/bin/env bash
# ===========================================================================
# run.sh  The GDS antenna check fails on each bad input
# ===========================================================================
#
# make_cases.py writes four small layouts around one inverter; the check
# (scripts/gds_antenna.sh) must fail the two whose long Metal1 wire has no
# diode joined on Metal1, the second of which the kit's own deck passes,
# and pass the other two. The report reader must fail a report that lacks
# the deck's rules, a truncated report and a missing one, and the check
# must fail without the kit's deck.

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

judge() {
  local want=$1 name=$2 expected=$3 result=$4 log=$5
  if [[ $want == fail && $result -ne 0 ]] && grep -q -- "$expected" <<< "$log"; then
    echo "ok   $name: failed with '$(grep -m1 -- "$expected" <<< "$log")'"
  elif [[ $want == pass && $result -eq 0 ]] && grep -q -- "$expected" <<< "$log"; then
    echo "ok   $name: passed"
  else
    echo "BAD  $name: exit $result, expected to $want with '$expected'"
    echo "$log" | sed 's/^/     /'
    failures=$((failures + 1))
  fi
}

layout() {
  local want=$1 name=$2 expected=$3
  local log
  log=$("$root/scripts/gds_antenna.sh" "$work/$name.gds" "$name" "$work/out_$name" 2 2>&1)
  judge "$want" "$name" "$expected" $? "$log"
}

report() {
  local want=$1 name=$2 expected=$3
  local log
  log=$(python3 "$root/scripts/antenna_report.py" "$here/$name" case 2>&1)
  judge "$want" "$name" "$expected" $? "$log"
}

"${PYTHON_EXE:-python3}" "$here/make_cases.py" "$work" || { echo "FAIL gds_antenna_bad: cannot write the layouts"; exit 1; }

layout fail long_wire "Ant.b_Metal1: 2 gate shapes, worst ratio 819.7 against 200"
layout fail higher_diode "Ant.b_Metal1: 2 gate shapes, worst ratio 819.7 against 200"
layout pass short_wire "PASS gds antenna short_wire: no item in the 31 rules"
layout pass low_diode "PASS gds antenna low_diode: no item in the 31 rules"
report fail no_rules.lyrdb "the report lacks 30 of the deck's 31 rules"
report fail truncated.lyrdb "cannot read the report"
report fail missing.lyrdb "cannot read the report"
log=$(PDK_ROOT=$work/no_kit "$root/scripts/gds_antenna.sh" "$work/long_wire.gds" long_wire "$work/out_no_kit" 2>&1)
judge fail no_kit "antenna deck .* is missing" $? "$log"

if [[ $failures -ne 0 ]]; then
  echo "FAIL gds_antenna_bad: $failures inputs not judged as expected"
  exit 1
fi
echo "PASS gds_antenna_bad: every bad input failed and the good ones passed"
