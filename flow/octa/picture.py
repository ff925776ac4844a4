# Layout picture of a stage's DEF: klayout -zz -r flow/octa/picture.py [-rd stage=final]
import os
import pya

build = os.environ["BUILD_DIR"]
stage = globals().get("stage", "place")
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd")
sram = "sky130_sram_2kbyte_1rw1r_32x512_8"

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(kit, "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "lef", "sky130_fd_sc_hd.lef"),
    os.path.abspath(os.path.join(build, "lib", sram + ".lef")),
]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.path.join(build, stage + ".def"), options, True)

# Standard cells come as bare boxes from the DEF's components and the LEF's sizes, since their LEF views draw
# nothing on the layers shown here.
sizes = {}
with open(os.path.join(kit, "lef", "sky130_fd_sc_hd.lef")) as lef:
    name = None
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
layout = view.active_cellview().layout()
cells_layer = layout.layer(pya.LayerInfo(255, 0, "cells"))
top_cell = view.active_cellview().cell
with open(os.path.join(build, stage + ".def")) as definition:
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
        top_cell.shapes(cells_layer).insert(pya.DBox(x, y, x + width, y + height))

# Flattened, the picture shows shapes only, without a frame and name for every cell. The die's own outline is
# dropped first, so that the filled outlines are those of the cells.
cellview = view.active_cellview()
top = cellview.cell
for index in cellview.layout().layer_indexes():
    if cellview.layout().get_info(index).name == "OUTLINE":
        top.shapes(index).clear()
cellview.layout().flatten(top.cell_index(), -1, True)
# cell and macro outlines, soft blockages, power straps and pins; obstructions and rails hidden
styles = {
    "cells": (0x909090, 0),
    "OUTLINE": (0x404040, 1),
    "PLACEMENT_BLK": (0xf0a000, 2),
    "met4": (0x3050ff, 0),
    "met5": (0xd02020, 0),
    "met2.PIN": (0x00a000, 0),
    "met3.PIN": (0x00a000, 0),
}
layout = cellview.layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    color, pattern = styles[info.name]
    layer = pya.LayerPropertiesNode()
    layer.source = f"{info.layer}/{info.datatype}@1"
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(os.path.join(build, stage + ".png"), 3000, 560)
