# ----------------------------------------------------------------------------
# check_held.py : held nets of the scratch DEF against the start
# ----------------------------------------------------------------------------
import os
import sys
from collections import Counter

import odb

from def_text import Design, parse_route, read_list, split_net

start_odb, start_def, scratch_def, lef_list, changed_path = sys.argv[1:6]
changed = set(read_list(changed_path))

start_db = odb.dbDatabase.create()
odb.read_db(start_db, start_odb)
start = start_db.getChip().getBlock()

scratch_db = odb.dbDatabase.create()
for lef in read_list(lef_list):
    odb.read_lef(scratch_db, lef)
odb.read_def(scratch_db.getTech(), scratch_def)
scratch = scratch_db.getChip().getBlock()


def pins(net):
    found = {(term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms()}
    found |= {("PIN", term.getName()) for term in net.getBTerms()}
    return found


# Segments and vias of a routed net, as odb reads the start
def wire_shapes(net):
    shapes = Counter()
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes[("via", via.getName(), *shape.getViaXY())] += 1
            else:
                shapes[("box", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                        shape.xMax(), shape.yMax())] += 1
    return shapes


# Patches, which the path iterator leaves out, from the start's DEF text
patches = {}
for name, lines in Design(start_def).nets.items():
    for statement in split_net(lines)[1]:
        layer, _, items = parse_route(statement)
        if items[-1][0] == "rect":
            (_, x, y, _), (_, dx1, dy1, dx2, dy2) = items
            patches.setdefault(name, Counter())[("box", layer, x + dx1, y + dy1, x + dx2, y + dy2)] += 1


def special_shapes(net):
    shapes = Counter()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes[("via", via.getName(), *box.getViaXY())] += 1
            else:
                shapes[("box", box.getTechLayer().getName(), box.xMin(), box.yMin(),
                        box.xMax(), box.yMax())] += 1
    return shapes


# Held nets
problems = []
held = 0
compared = 0
for net in start.getNets():
    name = net.getName()
    if name in changed or net.getSigType() in ("POWER", "GROUND"):
        continue
    copy = scratch.findNet(name)
    if copy is None:
        problems.append(f"{name}: missing")
        continue
    held += 1
    if not copy.isSpecial():
        problems.append(f"{name}: not special")
    if pins(copy) != pins(net):
        problems.append(f"{name}: pins differ")
    if copy.getWire() is not None:
        problems.append(f"{name}: has a regular wire")
    expected = wire_shapes(net) + patches.get(name, Counter())
    found = special_shapes(copy)
    compared += sum(expected.values())
    if expected != found:
        missing = expected - found
        extra = found - expected
        problems.append(f"{name}: {sum(missing.values())} shapes missing, {sum(extra.values())} extra,"
                        f" e.g. {list(missing)[:2]} / {list(extra)[:2]}")

# Changed nets
for name in sorted(changed):
    copy = scratch.findNet(name)
    if copy is None or copy.isSpecial() or copy.getWire() is not None or list(copy.getSWires()):
        problems.append(f"{name}: not an unrouted regular net")
    else:
        print(f"changed {name}: {sorted(pins(copy))}")

if not held or not compared:
    problems.append("no held net or shape was compared")
print(f"held nets: {held}, shapes compared: {compared}, problems: {len(problems)}")
for line in problems[:20]:
    print("  " + line)
print("HELD NETS FAIL" if problems else "HELD NETS PASS")
sys.stdout.flush()
os._exit(1 if problems else 0)
