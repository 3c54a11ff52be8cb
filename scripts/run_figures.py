#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_figures.py : timing, clock network and power figures of a run
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

MODES = ("w", "n", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SLOW, FAST = CORNERS[0], CORNERS[2]
FUNCTIONAL_PORTS = "clk_w, clk_n, clk_cfg"
SRAM_SIZES = ("64x64", "512x32", "256x48")

# Report values carry 4 decimals, so a time and its neighbour may differ from
# the row's delay by three roundings
TOLERANCE = 0.00016


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def table(headers, rows, right=None):
    """Columns padded to their widest cell, numbers set to the right."""
    right = right if right is not None else [False] + [True] * (len(headers) - 1)
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]

    def line(cells):
        padded = [str(cell).rjust(width) if flush else str(cell).ljust(width)
                  for cell, width, flush in zip(cells, widths, right)]
        return "  ".join(padded).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return [line(headers), rule] + [line(row) for row in rows]


def ruled(title):
    return ["=" * 78, title, "=" * 78, ""]


# ============================================================================
# Path reports
# ============================================================================

NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(rf"^\s*((?:{NUMBER}|\d+)(?:\s+{NUMBER})*)\s+([\^v])\s+(\S+)\s+\((.+)\)$")
TIMED_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")
TOTAL_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
EDGE = re.compile(r"clock (\S+) \((?:rise|fall) edge\)")
TIMED_TEXTS = [EDGE] + [re.compile(text) for text in (
    r"clock source latency", r"clock network delay \((?:propagated|ideal)\)", r"clock uncertainty",
    r"clock reconvergence pessimism", r"library (?:setup|hold|recovery|removal) time",
    r"clock gating (?:setup|hold) time", r"(?:max|min)_delay", r"time borrowed from endpoint",
    r"time given to startpoint", r"input external delay", r"output external delay")]
HEADER = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]


class Row:
    def __init__(self, kind, delay, time, text, fanout=None, cell=None):
        self.kind, self.delay, self.time, self.text = kind, delay, time, text
        self.fanout, self.cell = fanout, cell
        self.jump, self.message = 0.0, ""


def parse_row(line, where):
    match = PIN_ROW.match(line)
    if match:
        values = match.group(1).split()
        if len(values) == 5:
            fanout, delay, time = int(values[0]), float(values[3]), float(values[4])
        elif len(values) == 3:
            fanout, delay, time = None, float(values[1]), float(values[2])
        else:
            raise Failure(f"{where}: {len(values)} numbers in a pin row: {line.strip()}")
        return Row("pin", delay, time, match.group(3), fanout, match.group(4))
    match = TIMED_ROW.match(line)
    if match and any(text.fullmatch(match.group(4)) for text in TIMED_TEXTS):
        return Row("timed", float(match.group(1)), float(match.group(2)), match.group(4))
    match = TOTAL_ROW.match(line)
    if match:
        return Row("total", None, float(match.group(1)), match.group(2))
    raise Failure(f"{where}: cannot parse: {line.strip()!r}")


class TimingPath:
    pass


def point(lines, index, label, where):
    """Startpoint or endpoint name, with its description on the same or the next line."""
    match = re.match(rf"^{label}: (\S+)(?: \((.+)\))?$", lines[index])
    if not match:
        raise Failure(f"{where}: expected '{label}:', found {lines[index].strip()!r}")
    if match.group(2):
        return match.group(1), match.group(2), index + 1
    follow = re.match(r"^\s+\((.+)\)$", lines[index + 1]) if index + 1 < len(lines) else None
    if not follow:
        raise Failure(f"{where}: no description for {label.lower()} {match.group(1)}")
    return match.group(1), follow.group(1), index + 2


def read_section(lines, index, end_text, where):
    """Rows up to the total row named end_text, with every time checked against its delay."""
    rows = []
    while True:
        if index >= len(lines):
            raise Failure(f"{where}: report ends before '{end_text}'")
        row = parse_row(lines[index], f"{where} line {index + 1}")
        index += 1
        if row.kind == "total":
            if row.text != end_text:
                raise Failure(f"{where} line {index}: found '{row.text}' before '{end_text}'")
            if not rows or abs(row.time - rows[-1].time) > TOLERANCE:
                raise Failure(f"{where} line {index}: {end_text} {row.time} is not the last time")
            return rows, row.time, index
        previous = rows[-1].time if rows else 0.0
        row.jump = row.time - previous - row.delay
        row.message = (f"{where} line {index}: time {row.time:.4f} is not "
                       f"{previous:.4f} + delay {row.delay:.4f}")
        rows.append(row)


def expect(lines, index, pattern, what, where):
    if index >= len(lines) or not re.fullmatch(pattern, lines[index]):
        found = repr(lines[index].strip()) if index < len(lines) else "the end of the file"
        raise Failure(f"{where} line {index + 1}: expected {what}, found {found}")
    return re.fullmatch(pattern, lines[index])


def edge_time(rows):
    """Time of the clock edge row. A path with no edge row starts at zero."""
    for row in rows:
        if row.kind == "timed" and EDGE.fullmatch(row.text):
            return row.time
    return 0.0


def measure(path, where):
    """Data-path figures: the start row is the start's clock pin, or the
    input delay of a port, and everything after it is the data path."""
    launch = path.launch
    start_row = None
    if "input port" in path.start_kind:
        for number, row in enumerate(launch):
            if row.kind == "timed" and row.text == "input external delay":
                start_row = number
                break
        # The report leaves out the input delay and port rows of a port whose
        # clock is generated at a pin, so its data path starts with a jump
        jumps = [number for number, row in enumerate(launch) if abs(row.jump) > TOLERANCE]
        if start_row is None and len(jumps) == 1:
            start_row = jumps[0]
            path.input_delay = launch[start_row].jump
            data = launch[start_row:]
        elif start_row is None:
            raise Failure(f"{where}: no input external delay for port {path.start}")
        else:
            data = launch[start_row:]
            port_rows = 1
            while port_rows < len(data) and data[port_rows].cell == "in":
                port_rows += 1
            path.input_delay = sum(row.delay for row in data[:port_rows])
            data = data[port_rows:]
        clock_rows = launch[:start_row]
        path.launch_at = clock_rows[-1].time - edge_time(clock_rows) if clock_rows else None
    else:
        for number, row in enumerate(launch):
            if row.kind == "pin" and row.text.startswith(path.start + "/"):
                start_row = number
                break
        if start_row is None or launch[start_row].fanout is not None:
            raise Failure(f"{where}: no clock pin row for startpoint {path.start}")
        path.input_delay = None
        path.launch_at = launch[start_row].time - edge_time(launch[:start_row])
        data = launch[start_row + 1:]

    if not data or any(row.kind != "pin" for row in data):
        raise Failure(f"{where}: data path of {path.start} holds rows other than pins")
    for row in path.launch + path.capture:
        if abs(row.jump) > TOLERANCE and not (row is data[0] and "input port" in path.start_kind):
            raise Failure(row.message)
    last = data[-1].text
    if last != path.end and not last.startswith(path.end + "/"):
        raise Failure(f"{where}: data path ends at {last}, not at endpoint {path.end}")
    path.end_pin = last
    outputs = [row for row in data if row.fanout is not None]
    path.levels = len(outputs)
    path.cell_delay = sum(row.delay for row in outputs)
    path.wire_delay = sum(row.delay for row in data if row.fanout is None)

    pins = [row for row in path.capture if row.kind == "pin"]
    path.capture_at = pins[-1].time - edge_time(path.capture) if pins else None


def parse_report(file):
    where = str(file)
    lines = need(file).read_text().splitlines()
    paths = []
    clocks = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or re.match(r"^\[WARNING STA-\d+\]", line):
            index += 1
            continue
        if not line.startswith("Startpoint: "):
            raise Failure(f"{where} line {index + 1}: cannot parse: {line.strip()!r}")

        path = TimingPath()
        path.start, path.start_kind, index = point(lines, index, "Startpoint", where)
        path.end, path.end_kind, index = point(lines, index, "Endpoint", where)
        path.group = expect(lines, index, r"Path Group: (.+)", "the path group", where).group(1)
        path.type = expect(lines, index + 1, r"Path Type: (max|min)", "the path type", where).group(1)
        expect(lines, index + 2, r"", "a blank line", where)
        if lines[index + 3].split() != HEADER:
            raise Failure(f"{where} line {index + 4}: unexpected table header")
        expect(lines, index + 4, r"-+", "a rule", where)
        path.launch, path.arrival, index = read_section(lines, index + 5, "data arrival time", where)
        expect(lines, index, r"", "a blank line", where)
        path.capture, path.required, index = read_section(lines, index + 1, "data required time", where)

        expect(lines, index, r"-+", "a rule", where)
        required = expect(lines, index + 1, rf"\s+({NUMBER})\s+data required time", "the required time",
                          where)
        arrival = expect(lines, index + 2, rf"\s+({NUMBER})\s+data arrival time", "the arrival time", where)
        expect(lines, index + 3, r"-+", "a rule", where)
        slack = expect(lines, index + 4, rf"\s+({NUMBER})\s+slack \((MET|VIOLATED)\)", "the slack line",
                       where)
        required, arrival, path.slack = (float(match.group(1)) for match in (required, arrival, slack))
        sign = 1 if path.type == "max" else -1
        if (abs(required - path.required) > TOLERANCE or abs(arrival + path.arrival) > TOLERANCE
                or abs(sign * (required + arrival) - path.slack) > TOLERANCE):
            raise Failure(f"{where} line {index + 5}: slack {path.slack} does not follow from "
                          f"required {required} and arrival {arrival}")
        index += 5

        # A latch endpoint is followed by its time borrowing
        if index + 1 < len(lines) and lines[index + 1] == "Time Borrowing Information":
            index += 2
            while index < len(lines) and lines[index].strip():
                expect(lines, index, rf"(-+|\S.*\s{NUMBER})", "a time borrowing line", where)
                index += 1

        for row in path.launch + path.capture:
            edge = EDGE.fullmatch(row.text)
            if edge:
                clocks.add(edge.group(1))
        measure(path, f"{where} (path to {path.end})")
        paths.append(path)

    if not paths:
        raise Failure(f"{where}: no paths")
    return paths, clocks


def worst_paths(file):
    """Worst path of any group, and the worst of the clocked groups if it differs."""
    paths, clocks = parse_report(file)
    worst = min(paths, key=lambda path: path.slack)
    clocked = [path for path in paths if path.group in clocks]
    if not clocked:
        raise Failure(f"{file}: no path in a group named after a clock")
    worst_clocked = min(clocked, key=lambda path: path.slack)
    return worst, (None if worst_clocked is worst else worst_clocked)


def ns(value):
    return "-" if value is None else f"{value:.4f}"


def timing_section(build):
    signoff = build / "signoff" / "festoon_rse"
    report = json.loads(need(signoff / "report.json").read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{signoff / 'report.json'} has no figures")

    # Worst paths
    chosen = []
    for mode in MODES:
        for check, corner, file, side in (("setup", SLOW, "setup.rpt", "setup"),
                                          ("hold", FAST, "hold.rpt", "hold")):
            rpt = signoff / "timing" / mode / corner / file
            worst, clocked = worst_paths(rpt)
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise Failure(f"report.json has no figure {key}")
            if abs(worst.slack - figures[key]) > 0.0001:
                raise Failure(f"{rpt}: worst slack {worst.slack} disagrees with report.json "
                              f"{key} {figures[key]}")
            chosen.append((mode, check, worst))
            if clocked:
                chosen.append((mode, check + ", clocked", clocked))

    text = ruled("Timing paths")
    text += [
        "The table gives the worst setup path of each mode at the slow corner and the worst hold",
        "path at the fast corner, from the sign-off's setup.rpt and hold.rpt (times in ns). Where",
        "the worst path is an asynchronous or path delay one, a clocked row adds the worst path of",
        "the groups named after a clock.",
        "",
        "Levels are the cell outputs of the data path, which starts at the start's clock pin.",
        "Cell and wire delay are the sums over its output-pin and input-pin rows. Note that the",
        "reports list no input pins inside the data path, so each cell delay includes the wire",
        "before the cell, and the wire column holds only the last wire, into the endpoint.",
        "Launch and capture are the clock arrivals at the start and end clock pins, measured",
        "from the clock edge. For an input port, launch is taken at the pin that its input",
        "delay refers to, and the input delay and port row go in the input column.",
        ""]
    rows = []
    for mode, check, path in chosen:
        skew = None
        if path.capture_at is not None and path.launch_at is not None:
            skew = path.capture_at - path.launch_at
        rows.append([mode, check, path.group, ns(path.slack), path.levels, ns(path.cell_delay),
                     ns(path.wire_delay), ns(path.input_delay), ns(path.launch_at), ns(path.capture_at),
                     ns(skew)])
    text += table(["mode", "check", "group", "slack", "levels", "cell", "wire", "input", "launch", "capture",
                   "skew"], rows, [False, False, False] + [True] * 8)
    text.append("")
    text.append("The paths start and end at these points:")
    text.append("")
    rows = [[mode, check, path.start + (" (port)" if "input port" in path.start_kind else ""), path.end_pin]
            for mode, check, path in chosen]
    text += table(["mode", "check", "start", "end"], rows, [False] * 4)
    text.append("")

    # Slack by mode and corner
    text += ruled("Slack by mode and corner")
    text += [
        "WNS and worst hold are the sign-off's figures in report.json. The report holds no total",
        "negative slack, so TNS is summed here over the worst slack of every endpoint pin in the",
        "sign-off's timing/MODE/CORNER/sta.tsv. Setup includes the recovery and output checks,",
        "and hold includes removal.",
        ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            tsv = need(signoff / "timing" / mode / corner / "sta.tsv")
            ends = {"max": {}, "min": {}}
            for number, line in enumerate(tsv.read_text().splitlines(), 1):
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7 or fields[1] not in ends or not re.fullmatch(NUMBER, fields[4]):
                    raise Failure(f"{tsv} line {number}: cannot parse: {line!r}")
                side = ends[fields[1]]
                side[fields[5]] = min(side.get(fields[5], float("inf")), float(fields[4]))
            values = []
            for side, figure in (("max", "setup"), ("min", "hold")):
                key = f"{figure}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Failure(f"report.json has no figure {key}")
                if not ends[side]:
                    raise Failure(f"{tsv}: no {side} slack rows")
                if abs(min(ends[side].values()) - figures[key]) > 1e-6:
                    raise Failure(f"{tsv}: worst {side} slack {min(ends[side].values())} disagrees with "
                                  f"report.json {key} {figures[key]}")
                total = sum(min(0.0, slack) for slack in ends[side].values())
                values += [ns(figures[key]), ns(total), len(ends[side])]
            rows.append([mode, corner] + values)
    text += table(["mode", "corner", "WNS", "TNS", "setup ends", "worst hold", "hold TNS", "hold ends"],
                  rows, [False, False] + [True] * 6)
    text.append("")
    return text


# ============================================================================
# Clock network
# ============================================================================

def clock_section(build, odb):
    odb = need(odb if odb else build / "flow" / "final.odb")
    openroad = shutil.which("openroad")
    if not openroad:
        raise Failure("openroad is not on the PATH, so the clock network cannot be counted")
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            raise Failure(f"{name} is not set")
    cells = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [cells / "sg13g2_stdcell_slow_1p08V_125C.lib"]
    libraries += [srams / f"RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib" for size in SRAM_SIZES]
    for library in libraries:
        need(library)
    script = need(Path(__file__).resolve().parent / "run_figures_clock.tcl")

    with tempfile.TemporaryDirectory(prefix="run_figures_") as work:
        result = Path(work) / "clock.tsv"
        environment = dict(os.environ, FIGURES_ODB=str(odb.resolve()), FIGURES_OUT=str(result),
                           FIGURES_LIB_FILES=" ".join(str(library) for library in libraries))
        try:
            command = [openroad, "-no_splash", "-no_init", "-threads", "2", "-exit", str(script)]
            run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
        except subprocess.TimeoutExpired:
            raise Failure("openroad timed out after 1800 s on the clock network")
        if run.returncode != 0 or not result.is_file():
            tail = "\n".join((run.stdout + run.stderr).splitlines()[-8:])
            raise Failure(f"openroad failed on the clock network (exit {run.returncode}):\n{tail}")
        lines = result.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Failure("the clock network result is incomplete")

    masters = {}
    nets = {}
    loads = {}
    functional = clock_type = None
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) == 4:
            count = masters.setdefault(fields[2], [0, 0])
            count[int(fields[3])] += 1
        elif fields[0] == "net" and len(fields) == 4:
            nets[fields[1]] = (fields[2], int(fields[3]))
        elif fields[0] == "load" and len(fields) == 5 and fields[1] in nets:
            count = loads.setdefault(fields[4], [0, 0])
            count[nets[fields[1]][1]] += 1
        elif fields[0] == "functional" and len(fields) == 3:
            functional = (int(fields[1]), int(fields[2]))
        elif fields[0] == "clock_type" and len(fields) == 2:
            clock_type = int(fields[1])
        else:
            raise Failure(f"cannot parse the clock network result: {line!r}")
    if functional is None or clock_type is None:
        raise Failure("the clock network result has no totals")
    sinks = [sum(loads.get(kind, [0, 0])[added] for kind in ("register", "sram")) for added in (0, 1)]
    if not masters or not sinks[0]:
        raise Failure(f"no clock network found in {odb}")
    if sum(count[0] for count in masters.values()) != functional[1] or \
            sum(1 for net in nets.values() if not net[1]) != functional[0]:
        raise Failure("the clock network result does not add up")

    classes = ((r"sg13g2_buf_\d+", "buffer"), (r"sg13g2_s?lgcp_\d+", "clock gate"),
               (r"sg13g2_inv_\d+", "inverter"), (r"sg13g2_mux\d_\d+", "mux"), (r".*", "other"))

    def order(master):
        number = next(number for number, (pattern, _) in enumerate(classes) if re.fullmatch(pattern, master))
        return number, int(master.split("_")[-1]) if master.split("_")[-1].isdigit() else 0, master

    text = ruled("Clock network")
    text += [
        f"Database: {odb}",
        "",
        "The clock network is traced from the clock ports through buffers, inverters, clock",
        "gates, muxes and other logic, and it ends at register and latch clock pins and SRAM",
        f"A_CLK pins (scripts/clock_trace.tcl). The first column starts from {FUNCTIONAL_PORTS},",
        "which are the sources of mode w, and the second column gives what scan_clk adds.",
        ""]
    rows = [[master, classes[order(master)[0]][1], *masters[master]] for master in sorted(masters, key=order)]
    rows.append(["cells", "", *(sum(count[added] for count in masters.values()) for added in (0, 1))])
    text += table(["master", "class", FUNCTIONAL_PORTS, "scan_clk adds"], rows, [False, False, True, True])
    text.append("")
    text.append("The nets of the network and their loads:")
    text.append("")
    labels = (("register", "register and latch clock pins"), ("sram", "SRAM A_CLK pins"),
              ("tree", "inputs of network cells"), ("no_output", "cells without outputs (diodes)"),
              ("register_other", "other register pins"), ("macro_other", "other SRAM pins"))
    rows = [["clock nets", functional[0], len(nets) - functional[0]],
            ["of which of sig type CLOCK",
             *(sum(1 for net in nets.values() if net == ("CLOCK", added)) for added in (0, 1))],
            ["sinks", sinks[0], sinks[1]]]
    rows += [[label, *loads.get(name, [0, 0])] for name, label in labels]
    unknown = set(loads) - {name for name, _ in labels}
    if unknown:
        raise Failure(f"unknown load classes in the clock network result: {sorted(unknown)}")
    text += table(["item", FUNCTIONAL_PORTS, "scan_clk adds"], rows)
    text.append("")
    text.append(f"The block holds {clock_type} nets of sig type CLOCK.")
    text.append("")
    return text


# ============================================================================
# Power by group
# ============================================================================

def power_section(build):
    text = ruled("Power by group")
    summary = build / "power_groups" / "power_groups.txt"
    if summary.is_file():
        text.append(f"From {summary} (make power-groups):")
        text.append("")
        text += summary.read_text().rstrip().splitlines()
    else:
        text.append(f"{summary}: not present")
    text.append("")
    return text


def main():
    parser = argparse.ArgumentParser(description="Per-run figures of a finished build folder")
    parser.add_argument("build", type=Path, help="build folder holding signoff/festoon_rse and flow")
    parser.add_argument("--odb", type=Path, help="clock network database (default BUILD/flow/final.odb)")
    arguments = parser.parse_args()

    build = arguments.build
    try:
        if not (build / "signoff" / "festoon_rse").is_dir():
            raise Failure(f"{build} holds no signoff/festoon_rse")
        text = [f"Run figures of {build.resolve()}, made by scripts/run_figures.py", ""]
        text += timing_section(build)
        text += clock_section(build, arguments.odb)
        text += power_section(build)
    except Failure as failure:
        print(f"RUN FIGURES FAIL: {failure}", file=sys.stderr)
        return 1
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
