#!/usr/bin/env python3
# ===========================================================================
# make_bad.py  Sign-off IR results for the IR sum cases
# ===========================================================================
"""Usage: make_bad.py DIR, which gets one sign-off tree per case."""

import json
import os
import sys

SUPPLY_V = 1.2

# Drops in percent of 1.2 V: {case: {level: (VDD, VSS)}}
CASES = {
    "within": {"acq_branch": (1.40, 1.20), "stilt_acq": (0.90, 0.80)},
    "top_over": {"acq_branch": (1.40, 1.20), "stilt_acq": (1.30, 0.80)},
    "sum_over": {"acq_branch": (1.50, 1.50), "stilt_acq": (1.00, 1.10)},
}


def write_level(folder, level, drops, drop_item=None, bad_row=False):
    os.makedirs(os.path.join(folder, level, "ir"), exist_ok=True)
    items = []
    for rail, pct in zip(("VDD", "VSS"), drops):
        millivolts = pct / 100 * SUPPLY_V * 1e3
        if rail != drop_item:
            items.append({"name": f"drop/{rail}", "status": "pass",
                          "text": f"{pct:.5g} % (at most 5), {millivolts:.3g} mV at u_cell_{rail} (10, 20)"})
        # Two rows, the worst at the named instance
        worst = SUPPLY_V - millivolts / 1e3 if rail == "VDD" else millivolts / 1e3
        other = SUPPLY_V - 0.0001 if rail == "VDD" else 0.0001
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage",
                f"u_cell_{rail},{rail},Metal1,10.0,20.0,{worst:.6f}",
                f"u_other,{rail},Metal1,30.0,40.0,{'n/a' if bad_row else f'{other:.6f}'}"]
        with open(os.path.join(folder, level, "ir", f"{rail}.voltage.csv"), "w") as stream:
            stream.write("\n".join(rows) + "\n")
    report = {"name": level, "verdict": "FAIL", "early": False,
              "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}
    with open(os.path.join(folder, level, "report.json"), "w") as stream:
        json.dump(report, stream, indent=1)


def main():
    out = sys.argv[1]
    for case, levels in CASES.items():
        for level, drops in levels.items():
            write_level(os.path.join(out, case), level, drops)
    # The top's report without its VSS item
    write_level(os.path.join(out, "no_vss_item"), "acq_branch", CASES["within"]["acq_branch"])
    write_level(os.path.join(out, "no_vss_item"), "stilt_acq", CASES["within"]["stilt_acq"], drop_item="VSS")
    # A voltage file with an unparsed row
    write_level(os.path.join(out, "bad_row"), "acq_branch", CASES["within"]["acq_branch"], bad_row=True)
    write_level(os.path.join(out, "bad_row"), "stilt_acq", CASES["within"]["stilt_acq"])


if __name__ == "__main__":
    main()
