import re
import sys

import klayout.db as db

gds, lef = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["kromeriz_pnc"]:
    sys.exit(f"views-check: GDS top cells {tops}, not kromeriz_pnc")

box = layout.top_cell().dbbox()
with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
if not size:
    sys.exit("views-check: no SIZE in the LEF")
width, height = float(size.group(1)), float(size.group(2))

if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    sys.exit(f"views-check: GDS extent {box} differs from the LEF's {width} x {height} um")
print(f"views-check: GDS kromeriz_pnc {box.width():.3f} x {box.height():.3f} um, LEF {width} x {height} um")
