# ----------------------------------------------------------------------------
# hold_nets.py : scratch DEF with every unchanged net special
# ----------------------------------------------------------------------------
import re
import sys

from def_text import Design, parse_route, read_list, split_net

source, target, lef_list, changed_path = sys.argv[1:5]
tech_lef = read_list(lef_list)[0]
changed = read_list(changed_path)

# Layer widths
default_width = {}
layer = None
for line in open(tech_lef):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["END"]:
        layer = None
    elif layer and words[:1] == ["WIDTH"] and len(words) == 3 and layer not in default_width:
        default_width[layer] = round(float(words[1]) * 1000)
if not default_width:
    raise SystemExit(f"{tech_lef}: no layer widths")

# Non-default rule widths
design = Design(source)
head = "".join(design.head)
rule_width = {}
rules = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", head, re.S | re.M)
for rule in re.findall(r"- (\S+)(.*?);", rules.group(0) if rules else "", re.S):
    rule_width[rule[0]] = {name: int(width) for name, width in
                           re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule[1])}


# A regular path end extends by half the width unless a value is given, and
# a special one does not extend, so every point is written with its
# extension. Patches go last, because the DEF reader takes no path after a
# RECT.
def special_entry(name, lines):
    header, routes = split_net(lines)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
    paths = []
    patches = []
    for statement in routes:
        layer, taper, items = parse_route(statement)
        if rule and not taper:
            width = rule_width[rule.group(1)][layer]
        else:
            width = default_width[layer]
        kinds = [item[0] for item in items]
        if kinds == ["point", "point"]:
            (_, x1, y1, ext1), (_, x2, y2, ext2) = items
            if (x1, y1) == (x2, y2):
                raise SystemExit(f"{name}: zero-length segment in '{statement}'")
            ext1 = width // 2 if ext1 is None else ext1
            ext2 = width // 2 if ext2 is None else ext2
            paths.append(f"{layer} {width} ( {x1} {y1} {ext1} ) ( {x2} {y2} {ext2} )")
        elif kinds == ["point", "via"]:
            (_, x, y, _), (_, via) = items
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
        elif kinds == ["point", "rect"]:
            (_, x, y, _), (_, dx1, dy1, dx2, dy2) = items
            patches.append(f"+ ROUTED + RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
        else:
            raise SystemExit(f"{name}: unhandled statement '{statement}'")
    out = [f"    {header}\n"]
    for index, path in enumerate(paths):
        out.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}\n")
    out.extend(f"      {patch}\n" for patch in patches)
    out[-1] = out[-1].rstrip("\n") + " ;\n"
    return out


# Held nets
missing = [name for name in changed if name not in design.nets]
if missing:
    raise SystemExit(f"changed nets not found: {missing}")
special = []
for name in list(design.nets):
    if name in changed:
        continue
    header, routes = split_net(design.nets[name])
    if re.search(r"\+ USE (POWER|GROUND)", header):
        if routes:
            raise SystemExit(f"supply net {name} has regular routing")
        continue
    special.extend(special_entry(name, design.nets.pop(name)))

held = sum(1 for line in special if line.startswith("    - "))
match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head, re.S | re.M)
if not match:
    raise SystemExit(f"{source}: no SPECIALNETS section")
total = int(match.group(1)) + held
block = f"SPECIALNETS {total} ;\n{match.group(2)}{''.join(special)}END SPECIALNETS\n"
design.head = [head[:match.start()] + block + head[match.end():]]
design.write(target)
print(f"held nets: {held}, special nets: {total}, regular nets left: {len(design.nets)}")
print("regular:", " ".join(design.nets))
