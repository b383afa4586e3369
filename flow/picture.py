# ============================================================================
# picture.py
# Layout picture of a placed level, drawn by KLayout
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_blockages = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells on Metal1, SRAMs by their Metal4 obstruction, grid on TopMetal1
colours = {
    "Metal1.OBS": None,
    "Metal1": 0x9db4d8,
    "Metal4.OBS": 0x5a5a5a,
    "TopMetal1": 0xd07a2c,
}
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name if info.name else ""
    key = name.replace(".PIN", "").replace(".NET", "").replace(".VIA", "")
    colour = None
    for wanted, value in colours.items():
        if key == wanted or (wanted == "Metal1" and name.startswith("Metal1") and "OBS" not in name):
            colour = value
    if colour is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# The height follows the die's aspect
box = view.cellview(0).cell.dbbox()
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * box.height() / box.width()))
