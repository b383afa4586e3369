# ============================================================================
# picture_gds.py
# Layout picture of a streamed level, every hierarchy level drawn
# ============================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds_file)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells by their active area, and the routing on Metal2 and Metal3 in a
# light stipple. Metal4 and above are left out, because their long wires
# and supply straps would cover the picture at this scale.
colours = {
    (1, 0): (0x9a9a9a, 0),
    (10, 0): (0x3060c0, 9),
    (30, 0): (0xc03030, 9),
}
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    style = colours.get((info.layer, info.datatype))
    if style is None:
        continue
    colour, pattern = style
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.transparent = pattern != 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# Every level down to the cells' own shapes, so that the partitions show
# their cells and wires rather than an outline
view.max_hier()
view.zoom_fit()

box = view.cellview(0).cell.dbbox()
view.save_image(png_file, int(width), int(int(width) * box.height() / box.width()))
