# ==========================================================================
# picture.py  Layout picture of a placed level
# ==========================================================================

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = False
config.produce_routing = True
config.produce_special_routing = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(index).layout()

# Cell outlines dim, macros and blockages strong, supply straps faint
styles = {
    "OUTLINE": ("#2050b0", 1),
    "PLACEMENT_BLK": ("#d03030", 5),
    "Metal4": ("#808080", 9),
    "Metal4.PIN": ("#000000", 0),
    "Metal5": ("#e07000", 1),
    "TopMetal1": ("#c8a000", 9),
}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    name = props.source_name if props.source_name else ""
    key = name.split(" ")[0] if name.split(" ")[0] in styles else None
    props.visible = key is not None
    if key:
        props.fill_color = props.frame_color = int(styles[key][0][1:], 16)
        props.dither_pattern = styles[key][1]
    view.set_layer_properties(iterator, props)
    iterator.next()

view.zoom_fit()
view.save_image(out_file, int(width), int(height))
