"""Write a deliberately broken copy of a routed database, with too many SLVT
cells and a signal pin on M8, so that scripts/check_targets.py can be seen to
fail on both of its items.

    openroad -python -no_splash -exit tests/bad/break_targets.py IN.odb OUT.odb
"""
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()

# SLVT twins for half of the LVT and RVT cells
swapped = 0
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
for inst in cells[::2]:
    name = inst.getMaster().getName()
    for suffix in ("_L", "_R"):
        if name.endswith(suffix):
            twin = db.findMaster(name[: -len(suffix)] + "_SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
            break
if not swapped:
    sys.exit("break_targets: no cell could take an SLVT twin")
print(f"{swapped} of {len(cells)} cells swapped to SLVT")

# a signal pin on the supply-only layer M8
port = block.findBTerm("dm_valid")
layer = db.getTech().findLayer("M8")
if port is None or layer is None:
    sys.exit("break_targets: no port dm_valid or no layer M8")
pin = port.getBPins()[0]
box = pin.getBBox()
odb.dbBox_create(pin, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
print(f"dm_valid pin given a shape on M8 at ({box.xMin()}, {box.yMin()})")

design.writeDb(target)
