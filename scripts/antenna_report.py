#!/usr/bin/env python3
"""Reads the report of the strict antenna deck (scripts/gds_antenna.sh).

Usage: antenna_report.py REPORT.lyrdb TOPCELL

Prints, for each rule with items, how many gate shapes break it, the worst
ratio with its place, and every gate shape's worst ratio, worst first.
Exits 0 only when the report holds every rule of the kit's antenna deck
(7.1 Ant.a to Ant.i) and no item at all. A missing or unreadable report, a
missing rule, an item of an unknown rule or a value that cannot be read is
a failure, like an item.
"""

import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])


def fail(topcell, message):
    print(f"FAIL gds antenna {topcell}: {message}")
    sys.exit(1)


def ratio_of(rule, ratios):
    """The ratio that the rule compares with its limit, from the item's
    per-layer ratios, or None for rules that carry none"""
    name, _, layer = rule.partition("_")
    if layer in METALS:
        return sum(ratios[key] for key in METAL_RATIOS[:METALS.index(layer) + 1])
    if layer in VIAS:
        return sum(ratios[key] for key in VIA_RATIOS[:VIAS.index(layer) + 1])
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_report.py REPORT.lyrdb TOPCELL")
    path, topcell = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(topcell, f"cannot read the report {path}: {error}")
    if root.tag != "report-database":
        fail(topcell, f"{path} is not a KLayout report database")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        description = category.findtext("description") or ""
        limit = description.rstrip(".").replace(":", "=").rpartition("=")[2].strip()
        try:
            limits[name.strip()] = float(limit)
        except ValueError:
            limits[name.strip()] = None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        fail(topcell, f"the report lacks {len(missing)} of the deck's {len(RULES)} rules: {' '.join(missing)}")

    items = root.find("items")
    if items is None:
        fail(topcell, "the report has no items section")
    by_rule = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in limits:
            fail(topcell, f"an item of the unknown rule '{rule}'")
        shape = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:") or text.startswith("box:"):
                shape = text
            elif text.startswith("[#"):
                key, _, number = text[2:].partition("] float:")
                try:
                    ratios[key] = float(number)
                except ValueError:
                    fail(topcell, f"cannot read the value '{text}' of an item of {rule}")
        if shape is None:
            fail(topcell, f"an item of {rule} has no shape")
        points = shape.partition("(")[2].rstrip(")").split(";")
        try:
            xs = [float(point.split(",")[0]) for point in points]
            ys = [float(point.split(",")[1]) for point in points]
        except (IndexError, ValueError):
            fail(topcell, f"cannot read the shape '{shape}' of an item of {rule}")
        place = (round((min(xs) + max(xs)) / 2, 2), round((min(ys) + max(ys)) / 2, 2))
        try:
            ratio = ratio_of(rule, ratios)
        except KeyError as key:
            fail(topcell, f"an item of {rule} lacks the ratio {key}")
        by_rule.setdefault(rule, []).append((ratio, place))

    count = sum(len(found) for found in by_rule.values())
    if count == 0:
        print(f"PASS gds antenna {topcell}: no item in the {len(RULES)} rules of the strict deck")
        return 0

    worst_by_place = {}
    for rule in RULES:
        found = by_rule.get(rule)
        if not found:
            continue
        with_ratio = [entry for entry in found if entry[0] is not None]
        if with_ratio:
            ratio, place = max(with_ratio)
            print(f"  {rule}: {len(found)} gate shapes, worst ratio {ratio:.1f} against {limits[rule]:g}"
                  f" at x {place[0]:.2f} y {place[1]:.2f} um")
        else:
            print(f"  {rule}: {len(found)} shapes, first at x {found[0][1][0]:.2f} y {found[0][1][1]:.2f} um")
        for ratio, place in found:
            key = place
            if key not in worst_by_place or (ratio or 0) > worst_by_place[key][0]:
                worst_by_place[key] = (ratio or 0, rule)
    print("  gate shapes, worst rule first:")
    for place, (ratio, rule) in sorted(worst_by_place.items(), key=lambda entry: -entry[1][0]):
        print(f"    x {place[0]:.2f} y {place[1]:.2f} um  {rule}  ratio {ratio:.1f}")
    fail(topcell, f"{count} items on {len(worst_by_place)} gate shapes in {len(by_rule)} rules")


if __name__ == "__main__":
    sys.exit(main())
