import os
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "link": "#1f77b4", "tracker": "#d62728", "folder": "#ff7f0e", "estimator": "#2ca02c",
    "hist": "#9467bd", "events": "#8c564b", "event": "#c49c94", "expander": "#e377c2",
    "llr_tx": "#17becf", "regs": "#bcbd22", "tap": "#7f7f7f", "mbist": "#aec7e8",
    "clock": "#000000", "pad": "#c7c7c7", "other": "#dddddd",
}

# READ THE INSTANCES
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {}
for line in open(os.environ["PICTURE_CSV"]):
    x1, y1, x2, y2, unit, macro = line.split()
    box = db.DBox(float(x1), float(y1), float(x2), float(y2))
    if unit == "die":
        continue
    if int(macro):
        unit = "macro_" + unit
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0)
    top.shapes(layers[unit]).insert(box)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for unit, index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0"
    base = unit[6:] if unit.startswith("macro_") else unit
    colour = COLOURS.get(base, COLOURS["other"])
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 5 if unit.startswith("macro_") else 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 640, 720)
print("units: " + ", ".join(sorted(layers)))
sys.exit(0)
