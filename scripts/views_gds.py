# Read-back of the GDS in KLayout: one top cell, octa, whose bounding box is the abstract LEF's SIZE
# Run as: klayout -zz -r scripts/views_gds.py -rd gds=GDS -rd lef=LEF
import re
import sys

import pya

with open(lef) as channel:
    text = channel.read()
size = re.search(r"MACRO octa\b.*?\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.S)
origin = re.search(r"MACRO octa\b.*?\bORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", text, re.S)
if size is None:
    sys.exit(f"views: FAULT {lef} gives no SIZE for octa")
width, height = float(size.group(1)), float(size.group(2))
left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)

layout = pya.Layout()
layout.read(gds)
faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["octa"]:
    faults.append(f"{gds} has top cells {tops}, not octa alone")
else:
    box = layout.top_cell().dbbox()
    print(f"views: {gds} top cell octa, {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, {layout.cells()} cells")
    # Half a database unit either way, because the LEF gives SIZE in microns to three places.
    grid = layout.dbu / 2
    if (abs(box.left - left) > grid or abs(box.bottom - bottom) > grid
            or abs(box.width() - width) > grid or abs(box.height() - height) > grid):
        faults.append(f"{gds} spans {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}),"
                      f" the LEF's SIZE is {width:.3f} x {height:.3f} um from ({left:.3f}, {bottom:.3f})")

for fault in faults:
    print(f"views: FAULT {fault}")
print(f"views: GDS read-back, {len(faults)} faults")
sys.exit(1 if faults else 0)
