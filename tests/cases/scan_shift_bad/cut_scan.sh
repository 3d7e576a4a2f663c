#!/usr/bin/env bash
# ===========================================================================
# cut_scan.sh  Netlist copy with one scan input left open
# ===========================================================================
# Usage: cut_scan.sh NETLIST COPY [FLOP]
#   FLOP counts scan flops from 1 in netlist order (default 100).

set -u -o pipefail

netlist=$1
copy=$2
flop=${3:-100}

# The flop's .SCD connection is emptied, so its chain reads an open input
awk -v flop="$flop" '
  /^ *sg13g2_sdfrbp_[0-9]+ / { count++; inside = (count == flop); if (inside) name = $2 }
  inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD()"); inside = 0; cut = 1 }
  { print }
  END { if (!cut) exit 1; print "scan input of " name " cut" > "/dev/stderr" }
' "$netlist" > "$copy"
