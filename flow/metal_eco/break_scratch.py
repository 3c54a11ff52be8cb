# ----------------------------------------------------------------------------
# break_scratch.py : broken copy of a scratch DEF
# ----------------------------------------------------------------------------
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).readlines()

net = None
supply = False
inside = False
narrowed = None
dropped = None
for index, line in enumerate(lines):
    if line.startswith("SPECIALNETS"):
        inside = True
        continue
    if line.startswith("END SPECIALNETS"):
        break
    if not inside:
        continue
    if line.startswith("    - "):
        net = line.split()[1]
        supply = re.search(r"\+ USE (POWER|GROUND)", line) is not None
        continue
    if supply:
        continue
    path = re.match(r"(\s+(?:\+ ROUTED|NEW) \S+ )(\d+)( \(.*)", line, re.S)
    if narrowed is None and path and int(path.group(2)) >= 400:
        lines[index] = f"{path.group(1)}{int(path.group(2)) // 2}{path.group(3)}"
        narrowed = net
    elif dropped is None and "+ RECT" in line and not line.rstrip().endswith(";"):
        lines[index] = ""
        dropped = net
    if narrowed and dropped:
        break
if not (narrowed and dropped):
    raise SystemExit(f"{source}: no wide held segment or patch to break")

open(target, "w").writelines(lines)
print(f"narrowed {narrowed}")
print(f"dropped {dropped}")
