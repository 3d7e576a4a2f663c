# ==========================================================================
# congestion_picture.py  Global-route overflow over the placed cells
# ==========================================================================

import re
import pya

# Master sizes from the LEF files
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, size_x, size_y in re.findall(r"\nMACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(size_x), float(size_y))

# Placed instances from the DEF
text = open(def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
if not placed:
    raise SystemExit("no placed instances in " + def_file)

# Overflow per gcell from the router's congestion report
report = open(report_file).read()
entries = re.findall(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
if not entries and "violation type" in report:
    raise SystemExit("unparsed congestion report " + report_file)
overflow = {}
for value, x0, y0, x1, y1 in entries:
    key = (float(x0), float(y0), float(x1), float(y1))
    overflow[key] = overflow.get(key, 0) + int(value)

layout = pya.Layout()
layout.dbu = 0.01
canvas = layout.create_cell("congestion")
groups = ["cells", "macro", "1 to 2", "3 to 5", "6 to 10", "over 10", "die"]
colours = {"cells": "#cfe3f5", "macro": "#9a9a9a", "1 to 2": "#f2d03b", "3 to 5": "#f08c1e",
           "6 to 10": "#d62728", "over 10": "#7a0a0a", "die": "#000000"}
layer_of = {group: layout.layer(number + 1, 0, group) for number, group in enumerate(groups)}

for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    x0, y0 = float(x) / units_per_um, float(y) / units_per_um
    group = "macro" if master.startswith("RM_") or master == "acq_branch" else "cells"
    canvas.shapes(layer_of[group]).insert(pya.DBox(x0, y0, x0 + size_x, y0 + size_y))

for (x0, y0, x1, y1), value in overflow.items():
    if value <= 2:
        group = "1 to 2"
    elif value <= 5:
        group = "3 to 5"
    elif value <= 10:
        group = "6 to 10"
    else:
        group = "over 10"
    canvas.shapes(layer_of[group]).insert(pya.DBox(x0, y0, x1, y1))
canvas.shapes(layer_of["die"]).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]),
                                                 pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3]),
                                                 pya.DPoint(die[0], die[1])], 2.0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for group in groups:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (groups.index(group) + 1)
    colour = int(colours[group][1:], 16)
    props.fill_color = props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_box(pya.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
view.save_image(out_file, int(width), int(height))
print("%s: %d gcells over capacity, %d overflow" % (out_file, len(overflow), sum(overflow.values())))
