# ============================================================================
# stream.py
# GDS stream and picture of a routed level
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Routed layout from the DEF
# ----------------------------------------------------------------------------

# LEF files are named in full, because the technology file would look for
# them beside the DEF and drop every via it cannot find.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells keep only their names here, and their layout comes from the GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# A partition's GDS holds the kit's cells again, so its cells replace
# those of the same name instead of adding their shapes a second time
if globals().get("partition_gds"):
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(partition_gds, merge)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(design)
streamed_top.copy_tree(top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The SRAM views hold a few empty placeholder cells of their bit kit
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                          r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1

# Pins on datatype 2 and their labels on 25, as the kit's decks read them.
# TopMetal2 (134) is left to the chip.
pins = 0
labels = 0
top_metal2 = 0
for index in streamed.layer_indexes():
    info = streamed.get_info(index)
    shapes = streamed_top.shapes(index)
    if info.datatype == 2:
        pins += shapes.size()
    if info.datatype == 25:
        labels += sum(1 for shape in shapes.each() if shape.is_text())
    if info.layer == 134 and not streamed_top.begin_shapes_rec(index).at_end():
        top_metal2 += 1
print(f"stream: {pins} pin shapes, {labels} pin labels in {design}")
if pins == 0 or labels == 0:
    errors += 1
if top_metal2:
    print("stream: the layout holds TopMetal2 shapes")
    errors += 1

if errors:
    sys.exit(1)
streamed.write(gds_file)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

if globals().get("png_file"):
    view = pya.LayoutView()
    view.load_layout(gds_file)
    view.load_layer_props(layer_properties)
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 560, 800)
