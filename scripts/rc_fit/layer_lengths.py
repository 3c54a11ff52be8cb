# ----------------------------------------------------------------------------
# layer_lengths.py : routed length of every net by layer
# ----------------------------------------------------------------------------

# Run inside openroad -python. Environment: RC_ODB (routed database),
# RC_OUT (one line a net: name, type, length, LAYER=dbu ...).

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["RC_ODB"])
block = database.getChip().getBlock()

routed = 0
with open(os.environ["RC_OUT"], "w") as out:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = {}
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                layer = shape.layer.getName()
                dx, dy = shape.shape.getDX(), shape.shape.getDY()
                lengths[layer] = lengths.get(layer, 0) + max(dx, dy) - min(dx, dy)
        layers = " ".join(f"{layer}={length}" for layer, length in sorted(lengths.items()))
        out.write(f"{net.getName()} {net.getSigType()} {wire.getLength()} {layers}\n")
        routed += 1

if not routed:
    raise SystemExit(f"{os.environ['RC_ODB']}: no routed net")
print(f"{routed} routed nets")
