# ----------------------------------------------------------------------------
# gds_xor.py : layer-by-layer difference of two GDS files
# ----------------------------------------------------------------------------
import sys

import klayout.db as db

start_path, trial_path, box_path = sys.argv[1:4]

# Differences may lie only around the changed wiring. The margin covers the
# patches, which the database's path shapes leave out.
MARGIN = 1.0
left, bottom, right, top = (float(value) for value in open(box_path).read().split())
allowed = (left - MARGIN, bottom - MARGIN, right + MARGIN, top + MARGIN)

start = db.Layout()
start.read(start_path)
trial = db.Layout()
trial.read(trial_path)
start_top = start.top_cell()
trial_top = trial.top_cell()
store = db.DeepShapeStore()
store.threads = 4

layers = {}
for layout, side in ((start, 0), (trial, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

print(f"top cells: {start_top.name} / {trial_top.name}, layers: {len(layers)}")
problems = []
if start_top.name != trial_top.name or not layers:
    problems.append("top cells differ or no layer was read")
changed = 0
for (number, datatype), (start_index, trial_index) in sorted(layers.items()):
    before = db.Region(start_top.begin_shapes_rec(start_index), store) if start_index is not None else db.Region()
    after = db.Region(trial_top.begin_shapes_rec(trial_index), store) if trial_index is not None else db.Region()
    difference = before ^ after
    if difference.is_empty():
        continue
    changed += 1
    box = difference.bbox()
    corners = (box.left * start.dbu, box.bottom * start.dbu, box.right * start.dbu, box.top * start.dbu)
    print(f"  {number}/{datatype}: {difference.count()} polygons differ within "
          "({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*corners))
    if (corners[0] < allowed[0] or corners[1] < allowed[1] or
            corners[2] > allowed[2] or corners[3] > allowed[3]):
        problems.append(f"layer {number}/{datatype} differs outside the changed wiring")
print(f"layers with differences: {changed}")
for line in problems:
    print("  " + line)
print("COMPARE GDS FAIL" if problems else "COMPARE GDS PASS")
sys.exit(1 if problems else 0)
