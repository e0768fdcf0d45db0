"""Write a deliberately broken copy of a database after the ECO, with the wire
of one net destroyed that the ECO did not list, so that the wiring check of
the eco stage can be seen to fail on it.

    openroad -python -no_splash -exit tests/bad/eco_drop_wire.py IN.odb REROUTED.txt OUT.odb
"""
import sys

import odb
from openroad import Design, Tech

source, listing, target = sys.argv[-3], sys.argv[-2], sys.argv[-1]
with open(listing) as names:
    rerouted = {line.strip() for line in names if line.strip()}
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
untouched = sorted(
    net.getName()
    for net in block.getNets()
    if not net.isSpecial() and net.getWire() is not None and net.getName() not in rerouted
)
if not untouched:
    sys.exit("eco_drop_wire: no routed net outside the ECO's list")
victim = block.findNet(untouched[len(untouched) // 2])
print(f"destroying the wire of {victim.getName()}")
odb.dbWire.destroy(victim.getWire())
design.writeDb(target)
