# LAYOUT PICTURE
# Renders a level's GDS with only its routing layers from M4 up, so that the
# wiring and the macros' outlines show instead of the cell layers.
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING = {40: 0x3a7bd5, 50: 0xe0a030, 60: 0xa64ad9, 70: 0x30b060}

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in ROUTING and info.datatype == 0:
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/0@1"
        props.fill_color = ROUTING[info.layer]
        props.frame_color = ROUTING[info.layer]
        props.dither_pattern = 0
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
