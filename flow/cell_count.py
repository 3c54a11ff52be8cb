#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_count.py : cells per unit of a hierarchical netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*({IDENT})\s+({IDENT})\s*\(", re.M)
MODULE = re.compile(rf"^\s*module\s+({IDENT})(.*?)^\s*endmodule", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cells[name] = {"area": 0.0, "flop": False}
                    continue
                if name is None:
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cells[name]["area"] == 0.0:
                    cells[name]["area"] = float(match.group(1))
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    cells[name]["flop"] = True
    return cells


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in MODULE.finditer(text):
        body = re.sub(r"\(\s*\*.*?\*\s*\)", "", match.group(2), flags=re.S)
        instances = []
        for inst in INSTANCE.finditer(body):
            kind, name = inst.group(1), inst.group(2)
            if kind in KEYWORDS:
                continue
            instances.append((kind.lstrip("\\"), name.lstrip("\\")))
        modules[match.group(1).lstrip("\\")] = instances
    return modules


def leaf(kind, cells, where):
    count = Counter()
    if kind in cells:
        count["area"] += cells[kind]["area"]
        if kind.startswith("sg13g2_buf") or kind.startswith("sg13g2_dlygate"):
            count["buffers"] += 1
        else:
            count["cells"] += 1
        if cells[kind]["flop"]:
            count["flops"] += 1
    elif kind.startswith("RM_IHPSG13"):
        count["macros"] += 1
    else:
        raise SystemExit(f"cell_count: unknown cell or module {kind} in {where}")
    return count


def tally(module, modules, cells, memo):
    if module not in memo:
        count = Counter()
        for kind, _ in modules[module]:
            if kind in modules:
                count.update(tally(kind, modules, cells, memo))
            else:
                count.update(leaf(kind, cells, module))
        memo[module] = count
    return memo[module]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="festoon_rse")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"cell_count: top module {args.top} not in {args.netlist}")

    # Small shared modules are summed by kind, units by instance
    memo = {}
    units = {}
    for kind, name in modules[args.top]:
        if kind in modules:
            module = kind.split("$")[0]
            unit = module if module in ("reset_sync", "synchronizer", "clock_gate") else name
            units.setdefault(unit, (module, Counter()))[1].update(tally(kind, modules, cells, memo))
        else:
            units.setdefault("(top level)", (args.top, Counter()))[1].update(leaf(kind, cells, args.top))

    print("Cells per unit after synthesis (buffers counted apart, scan not yet inserted)")
    print()
    header = f"{'unit':28} {'module':16} {'cells':>8} {'flops':>7} {'buffers':>8} {'macros':>7} {'area um2':>12}"
    print(header)
    print("-" * len(header))
    total = Counter()
    for unit, (module, count) in sorted(units.items(), key=lambda item: -item[1][1]["cells"]):
        total.update(count)
        print(f"{unit:28} {module:16} {count['cells']:8d} {count['flops']:7d} {count['buffers']:8d} "
              f"{count['macros']:7d} {count['area']:12.1f}")
    print("-" * len(header))
    print(f"{'total':28} {'':16} {total['cells']:8d} {total['flops']:7d} {total['buffers']:8d} "
          f"{total['macros']:7d} {total['area']:12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
