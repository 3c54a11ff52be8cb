# ----------------------------------------------------------------------------
# patch_def.py : netlist change applied to the text of a DEF
# ----------------------------------------------------------------------------
# Change file, one statement a line, applied in order ('#' starts a comment):
#   net NET                  new net, empty until pins are connected to it
#   disconnect INST/PIN      pin taken off its net
#   connect INST/PIN NET     free pin put on a net
# A pin keeps the last '/' of its name. Every net whose pins change is
# written unrouted, and the COMPONENTS section is left exactly as it is.
import re
import sys

from def_text import Design, connections, options, read_list, split_net

source, change_path, lef_list, target, changed_path = sys.argv[1:6]

# Pins of every macro
macro_pins = {}
for lef in read_list(lef_list):
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            macro_pins[macro] = set()
        elif macro and words[:1] == ["PIN"]:
            macro_pins[macro].add(words[1])

design = Design(source)
masters = design.components()
headers = {}
pins = {}
for name, lines in design.nets.items():
    header, _ = split_net(lines)
    headers[name] = header
    pins[name] = connections(header)
net_of = {pin: name for name, found in pins.items() for pin in found}


def pin_name(text, number):
    if "/" not in text:
        raise SystemExit(f"{change_path}:{number}: '{text}' is not INST/PIN")
    inst, pin = text.rsplit("/", 1)
    if inst not in masters:
        raise SystemExit(f"{change_path}:{number}: no component {inst}")
    if pin not in macro_pins.get(masters[inst], ()):
        raise SystemExit(f"{change_path}:{number}: {masters[inst]} has no pin {pin}")
    return inst, pin


def touch(name, number):
    if re.search(r"\+ USE (POWER|GROUND)", headers[name]):
        raise SystemExit(f"{change_path}:{number}: {name} is a supply net")
    if name not in changed:
        changed.append(name)


# Change statements
changed = []
new_nets = []
statements = 0
for number, line in enumerate(open(change_path), 1):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    statements += 1
    if words[0] == "net" and len(words) == 2:
        name = words[1]
        if name in pins:
            raise SystemExit(f"{change_path}:{number}: net {name} exists already")
        pins[name] = []
        headers[name] = f"- {name} + USE SIGNAL"
        new_nets.append(name)
        touch(name, number)
    elif words[0] == "disconnect" and len(words) == 2:
        pin = pin_name(words[1], number)
        if pin not in net_of:
            raise SystemExit(f"{change_path}:{number}: {words[1]} is on no net")
        name = net_of.pop(pin)
        touch(name, number)
        pins[name].remove(pin)
    elif words[0] == "connect" and len(words) == 3:
        pin = pin_name(words[1], number)
        name = words[2]
        if pin in net_of:
            raise SystemExit(f"{change_path}:{number}: {words[1]} is still on {net_of[pin]}")
        if name not in pins:
            raise SystemExit(f"{change_path}:{number}: no net {name}")
        touch(name, number)
        pins[name].append(pin)
        net_of[pin] = name
    else:
        raise SystemExit(f"{change_path}:{number}: cannot read '{line.strip()}'")
if not statements:
    raise SystemExit(f"{change_path}: no change")

# Changed nets, unrouted
for name in changed:
    if not pins[name]:
        raise SystemExit(f"net {name} is left without pins")
    text = " ".join(f"( {inst} {pin} )" for inst, pin in pins[name])
    design.nets[name] = [f"    - {name} {text} {options(headers[name])} ;\n"]
    print(design.nets[name][0].strip())

design.write(target)
with open(changed_path, "w") as handle:
    handle.write("\n".join(changed) + "\n")
print(f"statements: {statements}, nets changed: {len(changed)}, new nets: {len(new_nets)}")
