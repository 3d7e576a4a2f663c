#!/usr/bin/env python3
# ===========================================================================
# make_bad.py  Inverter input on a long wire without diode
# ===========================================================================
"""Usage: make_bad.py OUT_GDS [WIRE_UM], which writes top cell antenna_bad."""

import os
import sys

import klayout.db as db

CELL = "sg13g2_inv_1"
PIN = "A"
WIRE_UM = 500.0
WIRE_WIDTH_UM = 0.3
VIA_UM = 0.19

# Layers from the kit map sg13g2.map
METAL1_PIN = (8, 2)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)


def pin_box(cell, layout):
    pin_layer = layout.layer(*METAL1_PIN)
    for text in cell.shapes(layout.layer(*METAL1_TEXT)).each():
        if not text.is_text() or text.text_string != PIN:
            continue
        spot = text.text_pos
        for shape in cell.shapes(pin_layer).each():
            if shape.polygon.inside(spot):
                return shape.bbox()
    sys.exit(f"{CELL}: no Metal1 pin shape under label {PIN}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    out = sys.argv[1]
    wire_um = float(sys.argv[2]) if len(sys.argv) == 3 else WIRE_UM

    # Kit cell, read at run time
    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(library)
    cell = layout.cell(CELL)
    if cell is None:
        sys.exit(f"{library}: no cell {CELL}")
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

    # Via1 on the pin, then the Metal2 wire running west
    pin = pin_box(cell, layout)
    dbu = layout.dbu
    centre = pin.center()
    half_via = round(VIA_UM / dbu / 2)
    half_wire = round(WIRE_WIDTH_UM / dbu / 2)
    top.shapes(layout.layer(*VIA1)).insert(
        db.Box(centre.x - half_via, centre.y - half_via, centre.x + half_via, centre.y + half_via))
    top.shapes(layout.layer(*METAL2)).insert(
        db.Box(centre.x + half_wire - round(wire_um / dbu), centre.y - half_wire,
               centre.x + half_wire, centre.y + half_wire))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)
    print(f"{out}: {CELL} pin {PIN} on {wire_um:g} um of Metal2, {WIRE_WIDTH_UM:g} um wide")


if __name__ == "__main__":
    main()
