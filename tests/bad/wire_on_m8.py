"""Write a copy of a database in which one signal net has a wire segment on
M8, so that the layer check of scripts/check_floorplan.py can be seen to fail.

    openroad -python -no_splash -exit tests/bad/wire_on_m8.py IN.odb OUT.odb
"""
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layer = tech.getDB().getTech().findLayer("M8")
net = block.findNet("dm_valid")
if layer is None or net is None:
    sys.exit("wire_on_m8: no layer M8 or no net dm_valid")

# A routed net keeps its wiring and gets the segment appended.
wire = net.getWire()
encoder = odb.dbWireEncoder()
if wire is None:
    encoder.begin(odb.dbWire_create(net))
else:
    encoder.append(wire)
box = block.getCoreArea()
y = (box.yMin() + box.yMax()) // 2
encoder.newPath(layer, "ROUTED")
encoder.addPoint(box.xMin(), y)
encoder.addPoint(box.xMin() + 10 * block.getDbUnitsPerMicron(), y)
encoder.end()
print(f"{net.getName()} given a 10 um segment on M8 at y {y / block.getDbUnitsPerMicron():.3f} um")

design.writeDb(target)
