# ============================================================================
# unit_map.py
# Placed partition by unit, and its density map
# ============================================================================

import csv

import pya

# Run as: klayout -zz -r flow/unit_map.py -rd cells=CSV [-rd bins=CSV] -rd png=PREFIX [-rd width=PIXELS]
# Without bins only the unit picture is drawn. The partition's pictures are
# 900 pixels high, the top's WIDTH wide.

COLOURS = {
    "u_ingest": 0x4e79a7,
    "u_queue": 0x59a14f,
    "u_ctrl": 0xb07aa1,
    "u_output": 0xe15759,
    "top": 0x9c755f,
    "u_correlator": 0xf28e2b,
    "u_active_set": 0xedc948,
    "u_cholesky": 0x76b7b2,
    "u_solve": 0xff9da7,
    "g_lane_0__u_mac": 0x3b3b98,
    "g_lane_1__u_mac": 0x6a3d9a,
    "u_merge": 0xedc948,
    "u_fifo": 0x59a14f,
    "u_link": 0xe15759,
    "u_bridge": 0xb07aa1,
    "u_apb": 0xff9da7,
    "u_timebase": 0x4e79a7,
    "u_clocks": 0xf28e2b,
    "clock": 0x000000,
    "diodes": 0xd0d0d0,
}
OTHER = 0xbab0ac
SCALE = 1000


def new_view(layout):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "12")
    index = view.create_layout(True)
    view.active_cellview_index = index
    return view


def box(x0, y0, x1, y1):
    return pya.Box(int(float(x0) * SCALE), int(float(y0) * SCALE), int(float(x1) * SCALE), int(float(y1) * SCALE))


def add_layer(view, layout, number, colour, frame=False):
    layer = layout.layer(number, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = colour if not frame else 0x000000
    properties.dither_pattern = 0 if not frame else 1
    properties.width = 1 if not frame else 2
    view.insert_layer(view.end_layers(), properties)
    return layer


def save(view, layout, top, name, width, height):
    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    view.zoom_box(pya.DBox(top.dbbox()).enlarged(20.0, 20.0))
    view.save_image(name, width, height)


def draw_cells(path, name):
    view = new_view(None)
    layout = view.cellview(0).layout()
    layout.dbu = 1.0 / SCALE
    top = layout.create_cell("psd_fit")
    layers = {}
    sram = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            unit = row["unit"]
            if unit == "sram":
                if sram is None:
                    sram = add_layer(view, layout, 100, 0xffffff, frame=True)
                top.shapes(sram).insert(box(row["x0"], row["y0"], row["x1"], row["y1"]))
                continue
            if unit not in layers:
                layers[unit] = add_layer(view, layout, len(layers) + 1, COLOURS.get(unit, OTHER))
            top.shapes(layers[unit]).insert(box(row["x0"], row["y0"], row["x1"], row["y1"]))
    bounds = top.dbbox()
    if width_px:
        save(view, layout, top, name, width_px, int(width_px * bounds.height() / bounds.width()) + 40)
    else:
        height = 900
        save(view, layout, top, name, int(height * bounds.width() / bounds.height()) + 40, height)


def draw_bins(path, name):
    view = new_view(None)
    layout = view.cellview(0).layout()
    layout.dbu = 1.0 / SCALE
    top = layout.create_cell("psd_fit_bins")
    steps = [(0.25, 0xf0f0f0), (0.50, 0xc6dbef), (0.60, 0x9ecae1), (0.75, 0x4292c6), (1.01, 0xd62728), (9.0, 0x67000d)]
    layers = [add_layer(view, layout, index + 1, colour) for index, (_, colour) in enumerate(steps)]
    text_layer = add_layer(view, layout, 50, 0x000000)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if float(row["free_um2"]) < 180.0:
                continue
            density = float(row["density"])
            x, y = float(row["x"]), float(row["y"])
            level = next(index for index, (limit, _) in enumerate(steps) if density < limit)
            top.shapes(layers[level]).insert(box(x, y, x + 60, y + 60))
            label = "%d%s" % (round(100 * density), "*" if float(row["engine_um2"]) > 0.5 * float(row["cells_um2"]) else "")
            top.shapes(text_layer).insert(pya.Text(label, pya.Trans(int((x + 8) * SCALE), int((y + 24) * SCALE))))
    bounds = top.dbbox()
    height = 1000
    save(view, layout, top, name, int(height * bounds.width() / bounds.height()) + 40, height)


width_px = int(globals().get("width", "0"))
draw_cells(cells, png + "_units.png")
if globals().get("bins"):
    draw_bins(bins, png + "_density.png")
