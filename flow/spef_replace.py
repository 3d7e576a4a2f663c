#!/usr/bin/env python3
# ==========================================================================
# spef_replace.py  Take the named nets' parasitics from a second SPEF file
# ==========================================================================
# Usage: flow/spef_replace.py BASE SOURCE NAMES OUT
#
# OUT is BASE with the *D_NET section of each net named in NAMES (one a
# line) taken from SOURCE, and added where BASE has none. Both files come
# from the same database and use no name map. A named net missing from
# SOURCE fails the script.

import sys

base, source, names_file, target = sys.argv[1:5]


def plain(name):
    return name.replace("\\", "")


def sections(path):
    """Header lines and the *D_NET sections by plain net name."""
    header, nets, order = [], {}, []
    current = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "*NAME_MAP":
                sys.exit(f"{path}: a name map is not handled")
            if fields and fields[0] == "*D_NET":
                current = plain(fields[1])
                nets[current] = [line]
                order.append(current)
            elif current is None:
                header.append(line)
            else:
                nets[current].append(line)
    return header, nets, order


with open(names_file) as handle:
    wanted = {plain(line.strip()) for line in handle if line.strip()}
if not wanted:
    sys.exit(f"{names_file}: no net named")
header, base_nets, order = sections(base)
_, source_nets, _ = sections(source)
missing = wanted - source_nets.keys()
if missing:
    sys.exit(f"{source}: {len(missing)} of {len(wanted)} named nets not found, such as {sorted(missing)[0]}")
added = sorted(wanted - base_nets.keys())
with open(target, "w") as out:
    out.writelines(header)
    for name in order + added:
        out.writelines(source_nets[name] if name in wanted else base_nets[name])
print(f"{len(wanted)} of {len(order) + len(added)} nets taken from {source}, {len(added)} of them added")
