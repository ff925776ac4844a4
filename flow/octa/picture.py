# Layout picture of a stage's DEF: klayout -zz -r flow/octa/picture.py [-rd stage=final]
import os
import re
import pya

build = os.environ["BUILD_DIR"]
stage = globals().get("stage", "place")
final = stage == "final"
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd")
sram = "sky130_sram_2kbyte_1rw1r_32x512_8"
definition_file = os.path.join(build, stage + ".def")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(kit, "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit, "lef", "sky130_fd_sc_hd.lef"),
    os.path.abspath(os.path.join(build, "lib", sram + ".lef")),
]
options.lefdef_config.read_lef_with_def = False
# The final picture keeps power wiring and via pads off the signal layers, and tags every wire with its net, so
# that the clock trees can be picked out.
if final:
    options.lefdef_config.special_routing_suffix = ".SPECIAL"
    options.lefdef_config.special_routing_datatype = 20
    options.lefdef_config.via_geometry_suffix = ".VIA"
    options.lefdef_config.via_geometry_datatype = 30
    options.lefdef_config.net_property_name = "net"

view = pya.LayoutView()
view.load_layout(definition_file, options, True)

# Standard cells come as bare boxes from the DEF's components and the LEF's sizes, since their LEF views draw
# nothing on the layers shown here.
sizes = {}
for lef_file in options.lefdef_config.lef_files:
    with open(lef_file) as lef:
        name = None
        for line in lef:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
layout = view.active_cellview().layout()
cells_layer = layout.layer(pya.LayerInfo(255, 0, "cells"))
top_cell = view.active_cellview().cell

# Fill, decap and tap cells cover every row of the final layout, so they are left out there, and the rows, the
# macros and the clock trees go on layers of their own.
fill = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")
if final:
    macros_layer = layout.layer(pya.LayerInfo(255, 1, "macros"))
    rows_layer = layout.layer(pya.LayerInfo(255, 2, "rows"))
clock_nets = set()
with open(definition_file) as definition:
    units = 1000.0
    section = None
    net = None
    for line in definition:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        if words[:1] in (["COMPONENTS"], ["NETS"], ["END"]):
            section = words[0]
        if final and words[:1] == ["ROW"] and words[8:10] == ["BY", "1"]:
            x, y = float(words[3]) / units, float(words[4]) / units
            width = int(words[7]) * float(words[11]) / units
            top_cell.shapes(rows_layer).insert(pya.DBox(x, y, x + width, y + sizes[words[2]][1]))
        if final and section == "NETS":
            if words[:1] == ["-"]:
                net = words[1]
            # KLayout keeps net names without the DEF's escapes.
            if "USE" in words and words[words.index("USE") + 1 :][:1] == ["CLOCK"]:
                clock_nets.add(net.replace("\\", ""))
        if section != "COMPONENTS":
            continue
        if words[:1] != ["-"] or len(words) < 3 or words[2] not in sizes or "(" not in words:
            continue
        if words[2] == sram and not final:
            continue
        if final and fill.match(words[2]):
            continue
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        width, height = sizes[words[2]]
        if words[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = macros_layer if words[2] == sram else cells_layer
        top_cell.shapes(layer).insert(pya.DBox(x, y, x + width, y + height))

if final:
    # Instances are dropped rather than flattened: cells and macros are drawn as boxes and the vias not at all.
    top_cell.clear_insts()

    # clock wiring by tree
    trees = {}
    tree_layers = {
        "clk_pix": layout.layer(pya.LayerInfo(255, 3, "clk_pix")),
        "clk_pix_trunk": layout.layer(pya.LayerInfo(255, 4, "clk_pix_trunk")),
        "clk_reg": layout.layer(pya.LayerInfo(255, 5, "clk_reg")),
    }
    trunk = re.compile(r"clk_pix(_(trunk|node|repeater|macro)_.*)?$")
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).name not in ("met1", "met2", "met3", "met4"):
            continue
        for shape in top_cell.shapes(index).each():
            if shape.prop_id not in trees:
                name = layout.properties_hash(shape.prop_id).get("net", "")
                tree = None
                if name in clock_nets:
                    tree = "clk_pix"
                    if name.startswith("clk_reg"):
                        tree = "clk_reg"
                    elif trunk.match(name):
                        tree = "clk_pix_trunk"
                trees[shape.prop_id] = tree
            if trees[shape.prop_id]:
                top_cell.shapes(tree_layers[trees[shape.prop_id]]).insert(shape)

    # Signal met1 and met2 and the met1 rails are left out: at about 2 um a pixel they would cover the rows.
    styles = {
        "OUTLINE": (0x404040, 1),
        "rows": (0xf4e4b8, 0),
        "macros": (0xa8c8f0, 0),
        "met3": (0xdcdcdc, 0),
        "met4": (0xb8c4ff, 0),
        "cells": (0x686868, 0),
        "met4.SPECIAL": (0xe06800, 0),
        "met5.SPECIAL": (0xd02020, 0),
        "clk_pix": (0x30c030, 0),
        "clk_pix_trunk": (0x006000, 0),
        "clk_reg": (0xd000d0, 0),
        "legend": (0x000000, 0),
    }
    widths = {"clk_pix_trunk": 2, "clk_reg": 2}

    # legend below the die
    labels = {
        "rows": "rows (fill and taps)",
        "macros": "SRAM macros",
        "met3": "signal met3",
        "met4": "signal met4",
        "cells": "standard cells",
        "met4.SPECIAL": "power straps met4",
        "met5.SPECIAL": "power straps met5",
        "clk_pix": "clk_pix leaves and gated clocks",
        "clk_pix_trunk": "clk_pix trunk",
        "clk_reg": "clk_reg tree",
    }
    die = top_cell.dbbox()
    legend = pya.LayerInfo(255, 9, "legend")
    layout.layer(legend)
    indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    letter = 32.0
    x = die.left
    y = die.bottom - 2.5 * letter
    for name, label in labels.items():
        top_cell.shapes(indexes[name]).insert(pya.DBox(x, y, x + letter, y + letter))
        text = layout.create_cell("TEXT", "Basic", {"text": label, "layer": legend, "mag": letter})
        top_cell.insert(pya.DCellInstArray(text.cell_index(), pya.DTrans(x + 1.5 * letter, y)))
        x += 3.5 * letter + text.dbbox().width()
    layout.flatten(top_cell.cell_index(), -1, True)
    area = pya.DBox(die.left - 40.0, y - letter, die.right + 40.0, die.top + 20.0)
    height = round(3000 * area.height() / area.width())
else:
    # Flattened, the picture shows shapes only, without a frame and name for every cell. The die's own outline is
    # dropped first, so that the filled outlines are those of the cells.
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            top_cell.shapes(index).clear()
    layout.flatten(top_cell.cell_index(), -1, True)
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
    widths = {}
    height = 560

view.clear_layers()
shown = [index for index in layout.layer_indexes() if layout.get_info(index).name in styles]
# Later layers are drawn over earlier ones, so the final picture stacks them in the order of its styles.
if final:
    shown.sort(key=lambda index: list(styles).index(layout.get_info(index).name))
for index in shown:
    info = layout.get_info(index)
    color, pattern = styles[info.name]
    layer = pya.LayerPropertiesNode()
    layer.source = f"{info.layer}/{info.datatype}@1"
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = pattern
    if info.name in widths:
        layer.width = widths[info.name]
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
if final:
    view.zoom_box(area)
else:
    view.zoom_fit()
view.save_image(os.path.join(build, stage + ".png"), 3000, height)
