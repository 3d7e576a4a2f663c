#!/usr/bin/env python3
"""Writes the small layouts that the GDS antenna check is tried on.

Usage: make_cases.py OUT_DIR

Each layout is one sg13g2_inv_1 from the kit's cell library (read from
$PDK_ROOT at run time, not kept here) with a wire on its input A:

  long_wire      600 um of Metal1 on A and nothing else on the net
  higher_diode   the same wire, with an sg13g2_antennanp at its far end
                 that only a Metal2 bridge joins: the kit's deck counts
                 the diode, the strict reading does not at Metal1
  short_wire     10 um of Metal1 on A
  low_diode      the long wire running onto the diode's Metal1 pin

The layouts are written by this script at each run and are not kept.
"""

import os
import sys

import klayout.db as db

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)
kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                       "sg13g2_stdcell.gds")

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# Pin A of sg13g2_inv_1 spans x 0.31 to 0.625 and y 1.52 to 1.85 um (the
# kit's LEF); pin A of sg13g2_antennanp covers x 0.38 to 0.63, y 1.13 to
# 2.68 um.
A_Y0, A_Y1 = 1.52, 1.85


def write_case(name, wire_um, diode):
    layout = db.Layout()
    layout.read(kit_gds)
    dbu = layout.dbu
    top = layout.create_cell(name)
    inv = layout.cell("sg13g2_inv_1")
    antenna = layout.cell("sg13g2_antennanp")
    if inv is None or antenna is None:
        sys.exit("make_cases.py: the kit's GDS lacks sg13g2_inv_1 or sg13g2_antennanp")
    top.insert(db.CellInstArray(inv.cell_index(), db.Trans(0, 0)))

    def box(layer, x0, y0, x1, y1):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.Box(int(round(x0 / dbu)), int(round(y0 / dbu)),
                                        int(round(x1 / dbu)), int(round(y1 / dbu))))

    # The wire runs west from pin A
    box(METAL1, -wire_um, A_Y0, 0.625, A_Y1)
    if diode:
        # The diode's cell lies 20 um west of the wire's end, its pin A at
        # x + 0.38 to 0.63
        x = -wire_um - 20.0
        top.insert(db.CellInstArray(antenna.cell_index(), db.Trans(int(round(x / dbu)), 0)))
        if diode == "low":
            box(METAL1, x + 0.38, A_Y0, -wire_um + 0.1, A_Y1)
        else:
            box(VIA1, -wire_um + 0.05, 1.59, -wire_um + 0.24, 1.78)
            box(VIA1, x + 0.41, 1.59, x + 0.60, 1.78)
            box(METAL2, x + 0.36, 1.54, -wire_um + 0.29, 1.83)
    top_only = db.SaveLayoutOptions()
    top_only.add_cell(top.cell_index())
    layout.write(os.path.join(out_dir, name + ".gds"), top_only)


write_case("long_wire", 600.0, None)
write_case("higher_diode", 600.0, "high")
write_case("short_wire", 10.0, None)
write_case("low_diode", 600.0, "low")
