import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 640

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS
# Cell internals and the supply straps would fill the picture, so only the signal metals M2 to M5 are drawn,
# which also outlines the macros by their pins and blockages.
shown = {20: "#30c030", 30: "#ffb000", 40: "#c040ff", 50: "#00c0c0"}
layout = view.active_cellview().layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    visible = info is not None and info.layer in shown and info.datatype == 0
    if visible:
        node.fill_color = int(shown[info.layer][1:], 16)
        node.frame_color = int(shown[info.layer][1:], 16)
        node.dither_pattern = 1
    view.set_layer_properties(iterator, node)
    iterator.current().visible = visible
    iterator.next()

view.zoom_fit()
view.save_image(png, size, size)
print("wrote", png)
