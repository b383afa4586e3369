# ============================================================================
# gds_check.py
# No TopMetal2 in a layout stream
# ============================================================================

# Run from the repository root:
#   klayout -b -r scripts/gds_check.py -rd gds=build/flow/psd_fit/final.gds
# The layer numbers come by name from the kit's KLayout layer properties.

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds_check: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Layers
# ============================================================================

if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"cannot read {properties}")
with open(properties) as handle:
    entries = re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", handle.read())

# Every purpose of TopMetal2 (drawing, pin, label, fill and the rest) and
# the via up to it
wanted = {"TopMetal2": set(), "TopVia2": set()}
for name, layer, datatype in entries:
    base = name.split(".")[0]
    if base in wanted:
        wanted[base].add(int(layer))
for base, layers in wanted.items():
    if len(layers) != 1:
        fail(f"{properties} gives {base} as layers {sorted(layers) or 'none'}")
top_metal2 = wanted["TopMetal2"].pop()
top_via2 = wanted["TopVia2"].pop()
print(f"gds_check: TopMetal2 is layer {top_metal2}, TopVia2 layer {top_via2}, from the kit's layer properties")

# ============================================================================
# Layout
# ============================================================================

stream = globals().get("gds", "")
if not stream or not os.path.isfile(stream) or os.path.getsize(stream) == 0:
    fail(f"cannot read layout stream '{stream}'")
layout = db.Layout()
try:
    layout.read(stream)
except RuntimeError as error:
    fail(f"cannot read {stream}: {error}")
tops = layout.top_cells()
if not tops:
    fail(f"{stream} holds no cell")
shapes_in_stream = sum(layout.cell(index).shapes(layer).size()
                       for index in range(layout.cells()) for layer in layout.layer_indexes())
if shapes_in_stream == 0:
    fail(f"{stream} holds no shape")
print(f"gds_check: {stream}, top cell {', '.join(cell.name for cell in tops)}, "
      f"{layout.cells()} cells, {shapes_in_stream} shapes")

# ============================================================================
# TopMetal2
# ============================================================================

# Shapes of every datatype, counted through the whole hierarchy
found = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in (top_metal2, top_via2):
        continue
    count = 0
    for top in tops:
        iterator = top.begin_shapes_rec(layer_index)
        while not iterator.at_end():
            if count < 5:
                box = iterator.shape().bbox().transformed(iterator.trans()).to_dtype(layout.dbu)
                print(f"gds_check: shape on {info.layer}/{info.datatype} in {iterator.cell().name} at {box}")
            count += 1
            iterator.next()
    if count:
        print(f"gds_check: {count} shapes on layer {info.layer}/{info.datatype}")
    found += count

if found:
    print("gds_check: TM2.bR not measured, because TopMetal2 is present")
    fail(f"{found} TopMetal2 or TopVia2 shapes, where TopMetal2 is left to the chip's power")

print("gds_check: 0 TopMetal2 and 0 TopVia2 shapes")
print("gds_check: TM2.bR (5 um between TopMetal2 lines wider than 5 um side by side for over 50 um) "
      "holds, because the layout has no TopMetal2")
print("gds_check: PASS")
