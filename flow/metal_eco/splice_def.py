# ----------------------------------------------------------------------------
# splice_def.py : routed changed nets put into the patched DEF
# ----------------------------------------------------------------------------
import re
import sys

from def_text import Design, connections, parse_route, read_list, split_net

patched_path, routed_path, target, lef_list, changed_path = sys.argv[1:6]
tech_lef = read_list(lef_list)[0]
changed = read_list(changed_path)

patched = Design(patched_path)
routed = Design(routed_path)

# Vias the spliced wiring may name
known = set(re.findall(r"^VIA\s+(\S+)", open(tech_lef).read(), re.M | re.I))
vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", "".join(patched.head), re.S | re.M)
known |= set(re.findall(r"^\s+- (\S+)", vias.group(1), re.M)) if vias else set()
if not known:
    raise SystemExit(f"{tech_lef}: no vias")

for name in changed:
    if name not in patched.nets or name not in routed.nets:
        raise SystemExit(f"{name}: missing from the patched or the routed DEF")
    before_header, before_routes = split_net(patched.nets[name])
    after_header, after_routes = split_net(routed.nets[name])
    if sorted(connections(before_header)) != sorted(connections(after_header)):
        raise SystemExit(f"{name}: connections differ between the patched and routed DEF")
    if before_routes:
        raise SystemExit(f"{name}: already routed in the patched DEF")
    if not after_routes:
        raise SystemExit(f"{name}: not routed")
    for statement in after_routes:
        for item in parse_route(statement)[2]:
            if item[0] == "via" and item[1] not in known:
                raise SystemExit(f"{name}: via {item[1]} is not defined")
    patched.nets[name] = routed.nets[name]
    print(f"{name}: {len(after_routes)} routing statements")

patched.write(target)
print(f"SPLICE PASS: {len(changed)} nets")
