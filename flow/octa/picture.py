# Layout picture of the placed block: klayout -zz -r flow/octa/picture.py
import os
import pya

build = os.environ["BUILD_DIR"]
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
view.load_layout(os.path.join(build, "place.def"), options, True)

# Flattened, the picture shows shapes only, without a frame and name for every cell.
cellview = view.active_cellview()
cellview.layout().flatten(cellview.cell.cell_index(), -1, True)
# cell and macro outlines, soft blockages, power straps and pins; obstructions and rails hidden
styles = {
    "OUTLINE": (0x808080, 1),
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
view.save_image(os.path.join(build, "place.png"), 3000, 560)
