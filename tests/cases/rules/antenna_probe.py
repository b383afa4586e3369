# ============================================================================
# antenna_probe.py
# A layout that breaks the antenna rule, for scripts/antenna_strict.py
# ============================================================================

# Run from the repository root:
#   klayout -b -r tests/cases/rules/antenna_probe.py -rd gds=OUT.gds
# One sg13g2_inv_1 from the kit's cell library, and a Metal1 wire of
# 0.33 by 600 um on its input pin with no diode: about 198 um2 of metal over
# the pin's 0.2418 um2 of gate, a ratio near 820 against the limit of 200.

import os
import sys

import klayout.db as db

cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                     "sg13g2_stdcell.gds")
if not os.path.isfile(cells):
    print(f"antenna_probe: FAIL no cell library {cells}")
    sys.exit(1)

layout = db.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_probe")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
metal1 = layout.layer(8, 0)
# the input pin of the cell's abstract spans 0.31 to 0.625 by 1.52 to 1.85 um
top.shapes(metal1).insert(db.DBox(-600.0, 1.52, 0.625, 1.85))
for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
    if index != inverter.cell_index():
        layout.delete_cell_rec(index)
layout.write(gds, db.SaveLayoutOptions())
print(f"antenna_probe: wrote {gds}")
