# ----------------------------------------------------------------------------
# def_routes.py : nets whose DEF routing text differs from the start
# ----------------------------------------------------------------------------
import re
import sys

from def_text import read_list

start_path, trial_path, changed_path = sys.argv[1:4]
changed = set(read_list(changed_path))


def routes(path):
    nets = {}
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = []
            elif name and (text.startswith("+ ROUTED") or text.startswith("NEW")):
                nets[name].append(re.sub(r"^(\+ ROUTED|NEW) ", "", text).rstrip(" ;"))
    if not nets:
        raise SystemExit(f"{path}: no nets read")
    return {net: sorted(lines) for net, lines in nets.items()}


start = routes(start_path)
trial = routes(trial_path)
differ = sorted(net for net in set(start) | set(trial) if start.get(net) != trial.get(net))
print(f"nets: start {len(start)}, trial {len(trial)}, routing text differs: {len(differ)}")
for net in differ:
    before = set(start.get(net, []))
    after = set(trial.get(net, []))
    taper = (sum(1 for line in before if "TAPER" in line), sum(1 for line in after if "TAPER" in line))
    print(f"  {net}  lines {len(before)} -> {len(after)}  not shared {len(before ^ after)}"
          f"  TAPER {taper[0]} -> {taper[1]}")
outside = sorted(set(differ) - changed)
unrouted = sorted(net for net in changed if not trial.get(net))
if outside:
    print(f"  routing text differs on unchanged nets: {outside[:10]}")
if unrouted:
    print(f"  changed nets without routing: {unrouted}")
print("COMPARE DEF FAIL" if outside or unrouted else "COMPARE DEF PASS")
sys.exit(1 if outside or unrouted else 0)
