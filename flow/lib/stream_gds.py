# GDS of a routed block from its DEF, the kit's cell GDS and the SRAM GDS.
# Run as: klayout -zz -r flow/lib/stream_gds.py -rd in_def=DEF -rd out_gds=GDS -rd top=NAME -rd lefs="LEF ..."
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
cell_gds = [
    os.path.join(kit, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(kit, "sky130_sram_macros", "gds", "sky130_sram_2kbyte_1rw1r_32x512_8.gds"),
]

# LEF paths are made absolute: the technology file would resolve them from the DEF's
# folder, and a missing LEF costs the signal vias with only a warning.
lef_files = [os.path.abspath(path) for path in lefs.split()]
for path in lef_files + cell_gds:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: {path} is missing")

technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF wires and vias
layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {in_def}")

# The LEF abstracts are emptied and the kit's layouts read in their place.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Block pins come from the DEF on the pin purpose only: the same shapes go on the
# drawing purpose, so each pin is metal in the GDS as it is in the database.
for metal, number in (("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    drawing = layout.layer(number, 20)
    top_cell.shapes(drawing).insert(top_cell.shapes(pin_layer))

# only the top cell's tree
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
result.write(out_gds)
print(f"stream_gds: {out_gds} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
