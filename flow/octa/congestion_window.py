# Close view of a global route's overflow over a DEF:
# klayout -zz -r flow/octa/congestion_window.py -rd in_def=DEF -rd report=CONGESTION_RPT -rd window=X0,Y0,X1,Y1 -rd out=PNG
# Cells are grey frames, the SRAM's met4 obstruction is hatched blue, its met4 pins green, the 6.9 um gcells black
# lines, and the gcells that the report lists as over capacity red frames.
import math
import os
import re
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd")
sram_lef = os.path.join(os.environ["BUILD_DIR"], "lib", "sky130_sram_2kbyte_1rw1r_32x512_8.lef")
x0, y0, x1, y1 = (float(value) for value in window.split(","))
gcell = 6.9
pixels_per_um = 16

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(kit, "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "lef", "sky130_fd_sc_hd.lef"),
    os.path.abspath(sram_lef),
]
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(in_def, options, True)
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell

# cells as boxes, as in picture.py
sizes = {}
with open(os.path.join(kit, "lef", "sky130_fd_sc_hd.lef")) as lef:
    name = None
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
cells = layout.layer(pya.LayerInfo(255, 0, "cells"))
with open(in_def) as definition:
    units = 1000.0
    for line in definition:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        if words[:1] != ["-"] or len(words) < 3 or words[2] not in sizes or "(" not in words:
            continue
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        width, height = sizes[words[2]]
        if words[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x1 > x and x + width > x0 and y1 > y and y + height > y0:
            top.shapes(cells).insert(pya.DBox(x, y, x + width, y + height))

# gcell grid from the die's origin
grid = layout.layer(pya.LayerInfo(254, 0, "gcells"))
half_width = 0.03
for step in range(math.floor(x0 / gcell), math.ceil(x1 / gcell) + 1):
    top.shapes(grid).insert(pya.DBox(step * gcell - half_width, y0, step * gcell + half_width, y1))
for step in range(math.floor(y0 / gcell), math.ceil(y1 / gcell) + 1):
    top.shapes(grid).insert(pya.DBox(x0, step * gcell - half_width, x1, step * gcell + half_width))

# overflowing gcells
overflow = layout.layer(pya.LayerInfo(253, 0, "overflow"))
box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
with open(report) as text:
    for found in box.finditer(text.read()):
        left, bottom, right, upper = (float(value) for value in found.groups())
        if x1 > left and right > x0 and y1 > bottom and upper > y0:
            top.shapes(overflow).insert(pya.DBox(left + 0.3, bottom + 0.3, right - 0.3, upper - 0.3))

for index in layout.layer_indexes():
    if layout.get_info(index).name == "OUTLINE":
        top.shapes(index).clear()
layout.flatten(top.cell_index(), -1, True)
styles = {
    "met4.OBS": (0x3050ff, 2, 0),
    "met4.PIN": (0x00a000, 0, 0),
    "cells": (0x606060, 1, 1),
    "gcells": (0x000000, 0, 0),
    "overflow": (0xff0000, 1, 3),
}
view.clear_layers()
for name, (color, pattern, width) in styles.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        layer = pya.LayerPropertiesNode()
        layer.source = f"{info.layer}/{info.datatype}@1"
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = pattern
        layer.width = width
        view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(out, int((x1 - x0) * pixels_per_um), int((y1 - y0) * pixels_per_um))
print(f"congestion_window: {out}")
