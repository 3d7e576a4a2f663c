#!/usr/bin/env python3
# ==========================================================================
# spef_scale.py  Scale every capacitance of a SPEF file
# ==========================================================================
# Usage: flow/spef_scale.py IN OUT FACTOR

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
nets = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET":
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
if nets == 0:
    sys.exit(f"{source}: no *D_NET found")
print(f"{nets} nets, capacitance times {factor}")
