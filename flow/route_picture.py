# ==========================================================================
# route_picture.py  Picture of a routed layout from its GDS
# ==========================================================================

import os
import pya

# Inputs come as -rd values: gds_file, out_file
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

view = pya.LayoutView()
view.load_layout(gds_file)
view.load_layer_props(kit)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Metals and the macro outlines only, so that the wiring shows
shown = {8, 10, 30, 50, 67, 126, 134, 189}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(out_file, 1200, 640)
