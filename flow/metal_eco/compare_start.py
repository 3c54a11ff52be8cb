# ----------------------------------------------------------------------------
# compare_start.py : cells, connections and wires against the start
# ----------------------------------------------------------------------------
import os
import sys

import odb

from def_text import read_list

Decoder = odb.dbWireDecoder

start_path, trial_path, changed_path, box_path = sys.argv[1:5]
changed = set(read_list(changed_path))


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def placement(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()),
                             inst.getOrient(), inst.getPlacementStatus(), inst.isDoNotTouch())
            for inst in block.getInsts()}


def connections(block):
    nets = {}
    for net in block.getNets():
        pins = {(term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms()}
        pins |= {("PIN", term.getName()) for term in net.getBTerms()}
        rule = net.getNonDefaultRule()
        nets[net.getName()] = (pins, net.getSigType(), net.isSpecial(),
                               rule.getName() if rule else None, net.isDoNotTouch())
    return nets


def plain_supply_pins(block):
    return {(term.getInst().getName(), term.getMTerm().getName())
            for net in block.getNets() if net.isSpecial()
            for term in net.getITerms() if not term.isSpecial()}


# Wire shapes as a multiset of segments, vias and patches. A wire written
# again with the same geometry then counts as unchanged.
def shapes(net):
    wire = net.getWire()
    if wire is None:
        return ()
    found = []
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            point = tuple(decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext())
            if previous is not None and previous[:2] != point[:2]:
                found.append(("segment", layer) + tuple(sorted([previous, point])))
            previous = point
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            found.append(("via", via.getName(), previous[:2] if previous else None))
            layer = decoder.getLayer().getName()
        elif opcode == Decoder.RECT:
            # A patch is compared by its layer and the point it follows,
            # because the binding gives no patch size
            found.append(("rect", layer, previous[:2] if previous else None))
    return tuple(sorted(found, key=repr))


def length(found):
    return sum(abs(item[2][0] - item[3][0]) + abs(item[2][1] - item[3][1])
               for item in found if item[0] == "segment")


# Corners of every wire shape, segments and vias alike
def extent(net):
    corners = []
    wire = net.getWire()
    if wire is None:
        return corners
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            corners += [(shape.xMin(), shape.yMin()), (shape.xMax(), shape.yMax())]
    return corners


_, start = load(start_path)
_, trial = load(trial_path)
dbu = trial.getDbUnitsPerMicron()
problems = []

# Cells
start_cells = placement(start)
trial_cells = placement(trial)
moved = sorted(name for name in set(start_cells) | set(trial_cells)
               if start_cells.get(name) != trial_cells.get(name))
print(f"cells: start {len(start_cells)}, trial {len(trial_cells)}")
print(f"cells added, removed or changed in master, place, status or dont_touch: {len(moved)}")
for name in moved[:20]:
    print(f"  {name}: {start_cells.get(name)} -> {trial_cells.get(name)}")
if moved or not start_cells:
    problems.append(f"{len(moved)} cells differ")

# Connections and net flags
before = connections(start)
after = connections(trial)
differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
print(f"nets: start {len(before)}, trial {len(after)}, connections or flags differ: {len(differ)}")
for name in differ:
    old = before.get(name, (set(), None, None, None, None))
    new = after.get(name, (set(), None, None, None, None))
    print(f"  {name}: removed {sorted(old[0] - new[0])} added {sorted(new[0] - old[0])}"
          f" flags {old[1:]} -> {new[1:]}")
outside = sorted(set(differ) - changed)
if outside:
    problems.append(f"connections or flags differ on unchanged nets: {outside[:10]}")
removed = sorted(set(before) - set(after))
if removed:
    problems.append(f"nets removed: {removed[:10]}")

# Supply pins
start_plain = plain_supply_pins(start)
trial_plain = plain_supply_pins(trial)
print(f"supply pins connected as regular pins: start {len(start_plain)}, trial {len(trial_plain)}")
if start_plain != trial_plain:
    problems.append(f"{len(start_plain ^ trial_plain)} supply pins differ in their special flag")

# Wires
start_nets = {net.getName(): net for net in start.getNets()}
rows = []
corners = []
for net in trial.getNets():
    name = net.getName()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    old = shapes(start_nets[name]) if name in start_nets else ()
    new = shapes(net)
    if old != new:
        rows.append((name, len(old), len(new), len(set(old) ^ set(new)), length(new) / dbu))
    if name in changed:
        if not new:
            problems.append(f"changed net {name} has no wire")
        corners += extent(net) + (extent(start_nets[name]) if name in start_nets else [])
print(f"nets whose wire shapes differ: {len(rows)}")
print(f"  {'net':<28} {'before':>7} {'after':>7} {'not shared':>11} {'length um':>10}")
for name, old, new, unshared, microns in sorted(rows):
    print(f"  {name:<28} {old:>7} {new:>7} {unshared:>11} {microns:>10.1f}")
outside = sorted(set(row[0] for row in rows) - changed)
if outside:
    problems.append(f"wires differ on unchanged nets: {outside[:10]}")

# Extent of the changed wiring, old and new
if not corners:
    problems.append("the changed nets have no wiring")
else:
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    box = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
    with open(box_path, "w") as handle:
        handle.write(" ".join(f"{value:.3f}" for value in box) + "\n")
    print("changed wiring within ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*box))

for line in problems:
    print("  " + line)
print("COMPARE START FAIL" if problems else "COMPARE START PASS")
sys.stdout.flush()
os._exit(1 if problems else 0)
