# ==========================================================================
# picture.py  Placement picture of a level, flops coloured by unit
# ==========================================================================

import re
import pya

# Master sizes from the LEF files, placed instances and blockages from DEF
sizes = {}
for lef in lefs.split():
    text = open(lef).read()
    for name, size_x, size_y in re.findall(r"\nMACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(size_x), float(size_y))

text = open(def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
blockages = []
if "\nBLOCKAGES" in text:
    section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for entry in section.split(";"):
        if "PLACEMENT" in entry and "PARTIAL" not in entry:
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
                blockages.append([float(v) / units_per_um for v in box])

layout = pya.Layout()
layout.dbu = 0.01
canvas = layout.create_cell("placement")
groups = {}
for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    x0, y0 = float(x) / units_per_um, float(y) / units_per_um
    if master.startswith("RM_") or master == "acq_branch":
        group = "macro"
    elif "_reg" in name and "." in name:
        group = name.split(".")[0]
    elif "_reg" in name:
        group = "registers"
    else:
        group = "cells"
    groups.setdefault(group, []).append(pya.DBox(x0, y0, x0 + size_x, y0 + size_y))

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#393b79"]
order = ["cells"] + sorted(g for g in groups if g not in ("cells", "macro")) + ["macro"]
colours = {"cells": "#d8d8d8", "macro": "#505050", "blockage": "#d03030", "die": "#000000"}
for number, group in enumerate(g for g in order[1:-1]):
    colours[group] = palette[number % len(palette)]
layer_of = {}
for number, group in enumerate(order + ["blockage", "die"]):
    layer_of[group] = layout.layer(number + 1, 0, group)
for group in order:
    for box in groups.get(group, []):
        canvas.shapes(layer_of[group]).insert(box)
for box in blockages:
    canvas.shapes(layer_of["blockage"]).insert(pya.DBox(*box))
canvas.shapes(layer_of["die"]).insert(pya.DBox(*die))

view = pya.LayoutView()
view.show_layout(layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    group = props.source_name.split(" ")[0]
    colour = int(colours.get(group, "#000000")[1:], 16)
    props.fill_color = props.frame_color = colour
    props.dither_pattern = {"blockage": 5, "die": 1}.get(group, 0)
    props.visible = True
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
view.save_image(out_file, int(width), int(height))
print("groups:", ", ".join("%s %d" % (g, len(groups.get(g, []))) for g in order))
