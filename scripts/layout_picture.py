#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py : pictures of a placed database and a final GDS
# ----------------------------------------------------------------------------

import json
import struct
import sys
import zlib

WIDTH_PX = 1000

# Layer, fill colour, frame colour, dither pattern (KLayout's numbering)
STYLE = [
    ("die",      0xffffff, 0x000000, 1),
    ("row",      0xe4ecf4, 0xc4d0dc, 0),
    ("blockage", 0xf6e3b4, 0xd8b060, 2),
    ("halo",     0xf2f2f2, 0xb0b0b0, 1),
    ("strap",    0xf3d6d6, 0xf3d6d6, 0),
    ("cell",     0x5b7fa6, 0x5b7fa6, 0),
    ("macro",    0x7a7a7a, 0x303030, 0),
    ("pin",      0xd02020, 0xd02020, 0),
    ("label",    0xffffff, 0xffffff, 0),
]


# ============================================================================
# Dump, inside OpenROAD
# ============================================================================

def dump(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    shapes = {name: [] for name, *_ in STYLE}
    shapes["die"].append(box(block.getDieArea()))
    for row in block.getRows():
        shapes["row"].append(box(row.getBBox()))
    for blockage in block.getBlockages():
        shapes["blockage"].append(box(blockage.getBBox()))
    labels = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            raise SystemExit(f"layout_picture: {inst.getName()} is not placed")
        outline = box(inst.getBBox())
        if inst.getMaster().isBlock():
            shapes["macro"].append(outline)
            halo = inst.getHalo()
            if halo is not None:
                # The halo is kept in the master's frame
                left, bottom, right, top = (halo.xMin() / dbu, halo.yMin() / dbu,
                                            halo.xMax() / dbu, halo.yMax() / dbu)
                if inst.getOrient() == "MX":
                    bottom, top = top, bottom
                shapes["halo"].append([outline[0] - left, outline[1] - bottom,
                                       outline[2] + right, outline[3] + top])
            name = inst.getName().split("/")
            labels.append([name[1] if len(name) > 2 else inst.getName(),
                           (outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2])
        else:
            shapes["cell"].append(outline)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for rect in pin.getBoxes():
                if bterm.getSigType() in ("POWER", "GROUND"):
                    continue
                # Pins are stretched into the die so that they show at this scale
                x0, y0, x1, y1 = box(rect)
                centre = (x0 + x1) / 2
                shapes["pin"].append([centre - 0.6, max(y0 - 8, 0), centre + 0.6, y1 + 8])
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for rect in wire.getWires():
                if not rect.isVia() and rect.getTechLayer().getName() == "TopMetal1":
                    shapes["strap"].append(box(rect))

    with open(json_path, "w") as handle:
        json.dump({"source": odb_path, "shapes": shapes, "labels": labels}, handle)


# ============================================================================
# Render, in KLayout's Python
# ============================================================================

def png_text(path, entries):
    """Adds tEXt chunks after the PNG header chunk"""
    data = open(path, "rb").read()
    end = 8 + 4 + 4 + 13 + 4
    chunks = b""
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body
        chunks += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunks + data[end:])


def stack_window(picture, margin):
    """Box around the macros labelled as the channelizer's strips."""
    boxes = []
    for text, x, y in picture["labels"]:
        if "history" not in text and "coefficient" not in text:
            continue
        for x0, y0, x1, y1 in picture["shapes"]["macro"]:
            if x0 <= x <= x1 and y0 <= y <= y1:
                boxes.append((x0, y0, x1, y1))
    if not boxes:
        raise SystemExit("no history or coefficient macro in the picture")
    return (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
            max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)


def render(json_path, png_path, window=None):
    import klayout.db as kdb
    import klayout.lay as klay

    picture = json.load(open(json_path))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    indices = {}
    for number, (name, *_) in enumerate(STYLE):
        indices[name] = layout.layer(number + 1, 0, name)
        for x0, y0, x1, y1 in picture["shapes"][name]:
            top.shapes(indices[name]).insert(kdb.DBox(x0, y0, x1, y1))
    die = picture["shapes"]["die"][0]
    size = (die[2] - die[0]) / 60
    for text, x, y in picture["labels"]:
        label = kdb.DText(text, kdb.DTrans(x, y))
        label.halign = kdb.HAlign.HAlignCenter
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(indices["label"]).insert(label)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(size))
    view.set_config("text-lazy-rendering", "false")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "placed"
    for number, (name, fill, frame, dither) in enumerate(STYLE):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = (die[2] - die[0]) * 0.01
    target = kdb.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
    if window == "stack":
        x0, y0, x1, y1 = stack_window(picture, 250.0)
        target = kdb.DBox(max(x0, die[0]), max(y0, die[1]), min(x1, die[2]), min(y1, die[3]))
    height = round(WIDTH_PX * target.height() / target.width())
    view.save_image_with_options(png_path, WIDTH_PX, height, 0, 1, 0, target, False)
    png_text(png_path, [("Software", "scripts/layout_picture.py"),
                        ("Source", picture["source"])])


# ============================================================================
# Routed GDS, with the kit's layer colours
# ============================================================================

def routed(gds_path, lyp_path, png_path):
    import klayout.db as kdb
    import klayout.lay as klay

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(lyp_path)
    view.max_hier()
    layout = view.active_cellview().layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{gds_path}: {len(tops)} top cells, expected one")
    box = tops[0].dbbox()
    margin = box.width() * 0.01
    target = kdb.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin)
    height = round(WIDTH_PX * target.height() / target.width())
    view.save_image_with_options(png_path, WIDTH_PX, height, 0, 1, 0, target, False)
    png_text(png_path, [("Software", "scripts/layout_picture.py"), ("Source", gds_path)])


def main(argv):
    usage = ("usage: layout_picture.py dump PLACED.odb OUT.json | render IN.json OUT.png [stack]"
             " | routed FINAL.gds LAYERS.lyp OUT.png")
    if len(argv) < 2 or argv[1] not in ("dump", "render", "routed"):
        raise SystemExit(usage)
    if argv[1] == "dump" and len(argv) == 4:
        dump(argv[2], argv[3])
    elif argv[1] == "render" and (len(argv) == 4 or (len(argv) == 5 and argv[4] == "stack")):
        render(argv[2], argv[3], argv[4] if len(argv) == 5 else None)
    elif argv[1] == "routed" and len(argv) == 5:
        routed(argv[2], argv[3], argv[4])
    else:
        raise SystemExit(usage)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
