# ==========================================================================
# gds.py  Stream a routed DEF and its cells to GDS
# ==========================================================================

import os
import pya

# Inputs come as -rd values: def_file, lefs, gds_files, top, out_file
flow_home = os.environ["FLOW_HOME"]
technology = pya.Technology()
technology.load(flow_home + "/platforms/ihp-sg13g2/sg13g2.lyt")

# LEF paths are given whole, since the technology's own count from the
# DEF's folder
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.map_file = flow_home + "/platforms/ihp-sg13g2/sg13g2.map"

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF views are emptied and filled from their GDS. Via
# cells that the DEF reader made stay.
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        masters.append(cell.name)

# A cell that comes in twice (a kit cell inside a block's GDS too) keeps
# one copy
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, gds_options)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# Some of the kit's SRAM leaf cells are empty in its own GDS, so only the
# masters are held to having layout
empty = [name for name in masters if streamed.has_cell(name) and streamed.cell(name).is_empty()]
if empty:
    print("ERROR cells without layout:", " ".join(sorted(empty)[:20]))
    raise SystemExit(1)
orphans = [cell.name for cell in streamed.top_cells() if cell.name != top]
if orphans:
    print("ERROR cells outside the top:", " ".join(orphans[:20]))
    raise SystemExit(1)

# Pins (datatype 2) are drawn on the metal (datatype 0) as well, so that
# the DRC and LVS decks read a pin that has no wire under it as metal.
# The 16 and 20 pair of other kits does not apply to IHP.
metal_layers = (8, 10, 30, 50, 67, 126, 134)
for index in list(streamed.layer_indexes()):
    info = streamed.get_info(index)
    if info.datatype == 2 and info.layer in metal_layers:
        drawing = streamed.layer(info.layer, 0)
        for cell in streamed.each_cell():
            if cell.name == top or cell.name.startswith("VIA_"):
                cell.shapes(drawing).insert(cell.shapes(index))

streamed.write(out_file)
print("GDS written:", out_file, "cells", streamed.cells())
