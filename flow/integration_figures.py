#!/usr/bin/env python3
import bisect
import json
import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RAILS = ["VDD", "VSS"]
CHAINS = 8
LOAD_FF = 10.0
INTERFACES = [
    ("``fe_``", "fe_", "clk"),
    ("``fec_``", "fec_", "clk"),
    ("``dl_``", "dl_", "clk"),
    ("``apb_``", "apb_", "apb_pclk"),
    ("``scan_`` on ``clk``", "scan_", "clk"),
    ("``scan_`` on ``apb_pclk``", "scan_", "apb_pclk"),
]


def fail(message):
    sys.exit(f"integration_figures: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    report["path"] = path
    return report


def figure(report, key):
    figures = report.get("figures")
    value = figures.get(key) if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{report['path']}: no figure {key}")
    return value


def group(report, name):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        fail(f"{report['path']}: no check group {name}")
    return check


def items(report, name):
    found = {}
    for item in group(report, name)["items"]:
        if not isinstance(item, dict) or not isinstance(item.get("name"), str) or not isinstance(item.get("text"), str):
            fail(f"{report['path']}: an item of check group {name} has no name or text: {item!r}")
        found[item["name"]] = item["text"]
    return found


def group_figure(report, name, key):
    figures = group(report, name).get("figures")
    entry = figures.get(key) if isinstance(figures, dict) else None
    value = entry.get("value") if isinstance(entry, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{report['path']}: no figure {key} in check group {name}")
    return value


def match(pattern, text, where):
    found = re.search(pattern, text, re.M)
    if found is None:
        fail(f"{where}: no line matches {pattern!r}")
    return found


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}".rstrip(), "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


# LIBERTY READER
# Enough of the format for write_timing_model's output: groups, simple and complex
# attributes, quoted strings, comments and line continuations.
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [child for child in self.groups if child.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    # write_timing_model leaves the semicolon off the cell's area
    text = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text, flags=re.M)
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(current):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                words = []
                while (token := take()) != ";":
                    words.append(token)
                current.attributes[name] = " ".join(words).strip('"')
                continue
            if mark != "(":
                fail(f"{path}: unexpected {mark!r} after {name}")
            arguments = []
            while (token := take()) != ")":
                if token != ",":
                    arguments.append(token.strip('"'))
            if tokens[position] == "{":
                take()
                child = Group(name, arguments)
                body(child)
                current.groups.append(child)
            else:
                if tokens[position] == ";":
                    take()
                current.attributes[name] = arguments

    root = Group("root", [])
    tokens.append("}")
    body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


# PORT ARCS
def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        fail(f"{where}: not a list of numbers: {text!r}")


# Linear on the load axis between the indices around 10 fF (the models have no transition axis)
def value_at_load(table, templates, load, where):
    values = table.attributes.get("values")
    if table.names == ["scalar"] and values is not None and len(values) == 1:
        return numbers(values[0], where)[0]
    template = templates.get(table.names[0])
    if template is None or template.attributes.get("variable_1") != "total_output_net_capacitance" \
            or "variable_2" in template.attributes or values is None or len(values) != 1:
        fail(f"{where}: table {table.kind}({table.names[0]}) is not one-dimensional in the output load")
    index = table.attributes.get("index_1", template.attributes.get("index_1"))
    if index is None:
        fail(f"{where}: table {table.kind} has no index_1")
    loads = numbers(index[0], where)
    delays = numbers(values[0], where)
    if len(loads) != len(delays) or len(loads) < 2:
        fail(f"{where}: table {table.kind} has {len(delays)} values for {len(loads)} loads")
    if not loads[0] <= load <= loads[-1]:
        fail(f"{where}: table {table.kind} does not span {load} at its loads {loads}")
    upper = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    share = (load - loads[upper - 1]) / (loads[upper] - loads[upper - 1])
    return delays[upper - 1] + share * (delays[upper] - delays[upper - 1])


def model_arcs(path):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ns":
        fail(f"{path}: time_unit is {library.attributes.get('time_unit')}, not 1ns")
    unit = library.attributes.get("capacitive_load_unit", [])
    scales = {"pf": 1e-3, "ff": 1.0}
    if len(unit) != 2 or unit[1].lower() not in scales:
        fail(f"{path}: capacitive_load_unit {unit} is not understood")
    load = LOAD_FF / (float(unit[0]) / scales[unit[1].lower()])
    templates = {template.names[0]: template for template in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]

    # Each arc as (port, clock, kind, value), kind one of setup, hold and output
    arcs = []
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
    for pin in pins:
        port = pin.names[0]
        for timing in pin.find("timing"):
            kind = kinds.get(timing.attributes.get("timing_type"))
            if kind is None:
                continue
            where = f"{path} pin {port} {timing.attributes.get('timing_type')}"
            tables = [table for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                fail(f"{where}: no constraint or delay table")
            for table in tables:
                arcs.append((port, timing.attributes.get("related_pin"), kind,
                             value_at_load(table, templates, load, where)))
    return arcs


# The reset ports' recovery arcs stand under resets in the notes, not here.
RESETS = ("rst_n", "apb_presetn")


def port_arcs(build, run):
    columns = []
    for corner in (CORNERS[0], CORNERS[-1]):
        path = build / f"handoff/ulrx/ulrx_func_{corner}.lib"
        arcs = model_arcs(path)
        column = []
        for label, prefix, clock in INTERFACES:
            found = {"setup": [], "hold": [], "output": []}
            for port, related, kind, value in arcs:
                if port.startswith(prefix) and related == clock and port not in RESETS:
                    found[kind].append(value)
            for kind, values in found.items():
                if not values:
                    fail(f"{path}: no {kind} arc on a {prefix} port from {clock}")
            column.append([f"{max(found['setup']):.3f}", f"{max(found['hold']):.3f}",
                           f"{min(found['output']):.3f} to {max(found['output']):.3f}"])
        columns.append(column)
    rows = [[label] + ss + ff for (label, prefix, clock), ss, ff in zip(INTERFACES, *columns)]
    header = ["Interface", "Setup ss", "Hold ss", "Clock to output ss", "Setup ff", "Hold ff", "Clock to output ff"]
    return list_table(f"Port arcs of the {run} models (ns)", header, rows)


# INSERTION DELAY
def extraction(report, corner):
    text = items(report, "corners").get(f"files/{corner}")
    if text is None:
        fail(f"{report['path']}: no item files/{corner} in check group corners")
    return match(r"a \w+ corner with (\w+) RC", text, f"{report['path']} corners item files/{corner}").group(1)


def clock_check(folder, corner):
    path = folder / f"func_{corner.split('_')[0]}.txt"
    text = read_text(path)
    header = match(r"^MODE (\w+), CORNER (\w+), (\S+),", text, path)
    if header.group(1) != "func" or corner not in header.group(3):
        fail(f"{path}: the report is of {header.group(1)} with {header.group(3)}, not func at {corner}")
    skew = match(r"^summary func \w+ clk_mean \S+ clk_skew (-?\d+\.\d+) ", text, path)
    offset = match(r"^clk\s+largest SRAM clock pin offset from the register mean ([-+]\d+\.\d+) ns", text, path)
    return skew.group(1), offset.group(1)


def insertion_delay(build, run):
    report = read_report(build / "signoff/ulrx/report.json")
    folder = build / "checks/clock_tree"
    rows = []
    for corner in CORNERS:
        skew, offset = clock_check(folder, corner)
        rows.append([
            corner,
            extraction(report, corner),
            f"{figure(report, f'clock_arrival_clk_func_{corner}_ns'):.3f}",
            skew,
            f"up to {offset}",
            f"{figure(report, f'clock_arrival_apb_pclk_func_{corner}_ns'):.3f}",
        ])
    header = ["Corner", "RC", "``clk`` mean", "``clk`` register skew", "``clk`` SRAM pins from the register mean",
              "``apb_pclk`` mean"]
    return list_table(f"Insertion delay on {run} (ns)", header, rows)


# SCAN CHAINS
def scan_chains(build, run):
    path = build / "ulrx/scan_chains.txt"
    chains = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        found = re.fullmatch(r"chain (\d+) (\w+) (\d+) \S+ \S+", line)
        if found is None:
            fail(f"{path} line {number} is not 'chain INDEX CLOCK FLOPS FIRST LAST': {line!r}")
        chains.append((int(found.group(1)), found.group(2), int(found.group(3))))
    if [index for index, clock, flops in chains] != list(range(CHAINS)):
        fail(f"{path}: the chains are not numbered 0 to {CHAINS - 1} in order")

    # Neighbouring chains of one clock and length share a row
    runs = []
    for index, clock, flops in chains:
        if runs and runs[-1][2:] == [clock, flops]:
            runs[-1][1] = index
        else:
            runs.append([index, index, clock, flops])
    rows = []
    for first, last, clock, flops in runs:
        span = str(first) if first == last else f"{first} and {last}" if last == first + 1 else f"{first} to {last}"
        rows.append([span, f"``{clock}``", f"{flops:,}"])
    return list_table(f"Scan chains on {run}", ["Chains", "Clock", "Flops each"], rows)


# POWER AND STATIC DROP
def power(build, run):
    path = build / "signoff/ulrx/report.json"
    report = read_report(path)
    total = items(report, "power").get("total")
    if total is None:
        fail(f"{path}: no item total in check group power")
    workload = match(r"on the run test=(\w+), mode (\w+), corner (\w+)", total, f"{path} power item total")
    if workload.group(1) != "workload":
        fail(f"{path}: power was measured on test={workload.group(1)}, not the sustained workload")
    estimate = any("estimate" in note for note in group(report, "power").get("notes", []))
    rows = [[
        f"Power on the sustained workload, ``{workload.group(2)}``, {workload.group(3)}",
        f"{figure(report, 'power_mw'):.1f} mW, of which the macros take {figure(report, 'macro_power_mw'):.1f} mW "
        f"and the clock {figure(report, 'clock_power_mw'):.1f} mW" + (" (estimate)" if estimate else ""),
    ]]

    # The item rounds the drop in mV to three digits and drops trailing zeros, so
    # the figure is taken from the rail's own analysis log.
    drops = items(report, "ir")
    for rail in RAILS:
        text = drops.get(f"drop/{rail}")
        if text is None:
            fail(f"{path}: no item drop/{rail} in check group ir")
        percent = match(r"^(\d+(?:\.\d+)?) %", text, f"{path} ir item drop/{rail}")
        log = build / f"signoff/ulrx/ir/{rail}.log"
        volts = match(r"^Worstcase IR drop\s*:\s*(\S+) V", read_text(log), log)
        rows.append([f"Static drop, {rail}",
                     f"{float(percent.group(1)):.2f}% ({float(volts.group(1)) * 1000:.2f} mV)"])
    return list_table(f"Power and static drop on {run}", ["Figure", "Value"], rows)


# REVISION B DISTURBANCE
def revision_b(build):
    path = build / "signoff/ulrx_revb/report.json"
    report = read_report(path)
    kinds = ["added", "removed", "moved", "resized"]
    counts = {kind: group_figure(report, "frozen", f"cells_{kind}") for kind in kinds}
    changed = group_figure(report, "goals", "eco_cells_changed")
    if sum(counts.values()) != changed:
        fail(f"{path}: eco_cells_changed {changed} is not the sum of {counts}")
    goal = items(report, "goals").get("eco_cells_changed")
    if goal is None:
        fail(f"{path}: no item eco_cells_changed in check group goals")
    limit = match(r"\(at most (\d+)\)", goal, f"{path} goals item eco_cells_changed")
    parts = ", ".join(f"{counts[kind]:,} {kind}" for kind in kinds)
    rows = [["Cells added, removed, moved or resized", "",
             f"{changed:,} ({parts}), against at most {int(limit.group(1)):,}"]]
    return list_table("", ["Item", "Revision A", "Revision B"], rows)


if len(sys.argv) != 3:
    sys.exit("usage: flow/integration_figures.py BUILD_FOLDER RUN_NAME")
build = Path(sys.argv[1])
run = sys.argv[2]
tables = [
    insertion_delay(build, run),
    port_arcs(build, run),
    scan_chains(build, run),
    power(build, run),
    revision_b(build),
]
print("\n\n".join(tables))
