#!/usr/bin/env python3
"""Power by part of the block"""

import argparse
import collections
import gzip
import json
import math
import os
import re
import sys
import tomllib

from size_by_unit import ORIGINS

TOLERANCE_MW = 0.1
VT_OF_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
ENABLE_OF_CLOCK = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
LOGIC_ORIGINS = [(name, re.compile(pattern)) for name, pattern in ORIGINS if name in ("hold", "repair", "ports", "scan")]
ROW_LABELS = {
    "tree": "Clock tree buffers and inverters",
    "gates": "Clock gates",
    "flop clock gated": "Register clock pins behind a gate (estimate)",
    "flop clock ungated": "Register clock pins, ungated (estimate)",
    "macro clock": "SRAM clock pins",
    "flops": "Registers, rest of their power",
    "hold": "Hold buffers",
    "repair": "Repair buffers",
    "ports": "Port buffers",
    "scan": "Scan enable buffers",
    "logic": "Other combinational logic",
    "physical": "Fillers, decaps and tap cells",
    "macro access": "SRAM access",
    "macro leakage": "SRAM leakage",
}
ROW_GROUPS = [
    ("Clock network", ["tree", "gates", "flop clock gated", "flop clock ungated", "macro clock"]),
    ("Registers", ["flops"]),
    ("Combinational", ["hold", "repair", "ports", "scan", "logic", "physical"]),
    ("SRAMs", ["macro access", "macro leakage"]),
]
VT_LABELS = {"physical": "Fillers, decaps and tap cells"}

FLOAT = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ACTIVITY = re.compile(rf'^set "::so::activity\(([^"\n]+)\)" \{{({FLOAT}) ({FLOAT})\}}$', re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"[^"]*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)
UNIT = re.compile(r"([\d.]+)\s*([a-zA-Z]+)")
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def say(message):
    print(f"power_table: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"power_table: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def open_text(path, what):
    if not os.path.isfile(path):
        fail(f"the {what} {path} does not exist")
    try:
        handle = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
        if not handle.read(1):
            fail(f"the {what} {path} is empty")
        handle.seek(0)
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error}")
    return handle


# Read the run's own figures
def read_report(run):
    path = os.path.join(run, "report.json")
    with open_text(path, "sign-off report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "bench_cycles_per_block",
              "period_ns", "clock_slew_ps"]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} holds no figure {', '.join(missing)}")
    say(f"report: {figures['power_mw']:.2f} mW at {figures['period_ns']} ns, "
        f"{figures['bench_cycles_per_block']} cycles per block")
    return figures


# Read the per-instance power
def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with open_text(path, "instance power table") as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            fail(f"{path}:1: the header is '{first[:80]}', not the instance power header")
        for line_number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{line_number}: the last line is cut")
            fields = line[:-1].split("\t")
            if len(fields) != 6:
                fail(f"{path}:{line_number}: {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path}:{line_number}: cannot read the power of {fields[0]}")
            # The tool writes single-precision figures, so the parts agree with the total to about 1e-7.
            if not math.isfinite(total) or abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{line_number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in instances:
                fail(f"{path}:{line_number}: {fields[0]} is listed twice")
            instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                    "leakage": leakage, "total": total}
    if not instances:
        fail(f"{path} lists no instance")
    say(f"{len(instances)} instances read from {path}")
    return instances


# Read the pin activity of the workload
def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    with open_text(path, "activity file") as handle:
        text = handle.read()

    # The file ends with the loop that applies the values; a file cut before it is short of pins.
    footer = text.find("\nforeach ")
    if footer < 0 or not text.endswith("\n}\n"):
        fail(f"{path} does not end with the loop that applies the activity, so it is cut")
    body = text[:footer + 1]
    entries = ACTIVITY.findall(body)
    if len(entries) != body.count("\n") or ACTIVITY.search(text, footer):
        lines = body.splitlines()
        bad = next((number for number, line in enumerate(lines, 1) if not ACTIVITY.fullmatch(line)), len(lines))
        fail(f"{path}:{bad}: cannot parse '{lines[bad - 1][:80] if lines else ''}'")
    activity = {name.replace("\\", ""): (float(rate), float(duty)) for name, rate, duty in entries}
    if not activity:
        fail(f"{path} gives no pin activity")
    say(f"{len(activity)} pin activities read from {path}")
    return activity


# Read the clock source and the power groups of the run
def read_clock_groups(run):
    path = os.path.join(run, "power", "clocks.log")
    groups = collections.defaultdict(set)
    clocks = []
    with open_text(path, "clock group log") as handle:
        for line in handle:
            words = line.split()
            if line.startswith("GROUP ") and len(words) == 3:
                groups[words[1]].add(words[2])
            elif line.startswith("CLOCK ") and len(words) == 4 and words[3].isdigit():
                clocks.append((words[1], int(words[3])))
            elif line.startswith("Error"):
                fail(f"{path}: {line.strip()}")
    if len(clocks) != 1:
        fail(f"{path} names {len(clocks)} clock sources, and this table traces exactly one")
    say(f"clock {clocks[0][0]} with {clocks[0][1]} registers, {len(groups['clock'])} cells in the clock group")
    return clocks[0], groups


# Liberty groups as (kind, arguments, attributes, subgroups)
def parse_liberty(path):
    with open_text(path, "Liberty file") as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not (token.isspace() or token.startswith("/*") or token.startswith("\\"))]
    position = 0
    root = ("root", [], {}, [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"{path}: a brace closes a group that was never opened")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            if position + 2 >= len(tokens):
                fail(f"{path}: the file ends inside attribute {token}")
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            try:
                end = tokens.index(")", position)
            except ValueError:
                fail(f"{path}: the arguments of {token} are never closed")
            arguments = [argument.strip('"') for argument in tokens[position + 2:end] if argument != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(token, arguments)
        else:
            fail(f"{path}: cannot parse the Liberty statement at '{token}'")
    if len(stack) != 1:
        fail(f"{path} ends inside a group")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def unit_scale(text, where):
    match = UNIT.fullmatch(text.strip().replace('"', ""))
    if not match or match.group(2)[:-1] not in SCALE:
        fail(f"{where}: cannot read the unit '{text}'")
    return float(match.group(1)) * SCALE[match.group(2)[:-1]]


def table_energy(table, slew, scale):
    values = [float(value) for value in " ".join(table[2].get("values", [])).replace(",", " ").split()]
    index = [float(value) for value in " ".join(table[2].get("index_1", [])).replace(",", " ").split()]
    if not values:
        fail(f"a power table {table[1]} has no values")
    if len(values) == 1:
        return values[0] * scale
    if len(index) != len(values):
        fail(f"a power table {table[1]} is not one-dimensional")
    slew = min(max(slew, index[0]), index[-1])
    for low, high, value_low, value_high in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return (value_low + (value_high - value_low) * (slew - low) / (high - low)) * scale
    return values[-1] * scale


# Cells of the clock network, registers and macros, with what the table needs of them
def read_liberty_cells(paths, slew_ps):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        attributes = library[2]
        if not {"capacitive_load_unit", "voltage_unit", "time_unit"} <= set(attributes):
            fail(f"{path} gives no load, voltage or time unit")
        load = "".join(attributes["capacitive_load_unit"]).lower()
        energy_scale = unit_scale(load, path) * unit_scale(attributes["voltage_unit"], path)
        slew = slew_ps * 1e-12 / unit_scale(attributes["time_unit"], path)
        for cell in library[3]:
            if cell[0] != "cell":
                continue
            name = cell[1][0]
            pins = {}
            for pin in cell[3]:
                if pin[0] not in ("pin", "bus"):
                    continue
                powers = []
                for power in pin[3]:
                    if power[0] != "internal_power" or "related_pin" in power[2]:
                        continue
                    tables = [table_energy(table, slew, energy_scale) for table in power[3]
                              if table[0] in ("rise_power", "fall_power", "power")]
                    if tables:
                        powers.append((power[2].get("when", ""), sum(tables) / len(tables)))
                pins[pin[1][0]] = {"direction": pin[2].get("direction", ""), "clock": pin[2].get("clock") == "true",
                                   "function": pin[2].get("function", ""), "energy": powers}
            kinds = {group[0] for group in cell[3]}
            if "clock_gating_integrated_cell" in cell[2]:
                kind = "gate"
            elif "memory" in kinds:
                kind = "macro"
            elif kinds & {"ff", "latch", "ff_bank", "latch_bank"}:
                kind = "flop"
            else:
                outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
                inputs = [pin for pin in pins.values() if pin["direction"] == "input"]
                functions = {pin["function"].replace(" ", "").strip("()") for pin in outputs}
                single = len(inputs) == 1 and len(outputs) == 1
                kind = "buffer" if single and functions <= {"A", "!A", "A'"} else "other"
            cells[name] = {"kind": kind, "pins": pins}
        say(f"{path}: {sum(cell[0] == 'cell' for cell in library[3])} cells")
    return cells


# Liberty files of the power run: buffers, registers and macros
def liberty_paths(run):
    path = os.path.join(run, "power", "power.tcl")
    with open_text(path, "power script") as handle:
        for line in handle:
            if line.startswith("set ::so::libs [list "):
                paths = re.findall(r'"([^"]+)"', line)
                break
        else:
            fail(f"{path} names no Liberty files")
    wanted = [lib for lib in paths if re.search(r"_(INVBUF|SEQ)_", os.path.basename(lib))
              or not os.path.basename(lib).startswith("asap7sc7p5t_")]
    if not wanted:
        fail(f"{path} names no buffer, register or macro Liberty file")
    return wanted


# Liberty condition as an expression of pin duties, with pins taken as independent
def condition_expression(text, pins):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        token = take()
        if token == "!":
            value = f"(1 - {primary()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                fail(f"cannot parse the condition '{text}'")
        elif token in ("0", "1"):
            value = token
        elif token and (token[0].isalpha() or token[0] == "_"):
            pins.add(token)
            value = f"duty[{token!r}]"
        else:
            fail(f"cannot parse the condition '{text}'")
        while peek() == "'":
            take()
            value = f"(1 - {value})"
        return value

    def product():
        value = primary()
        while peek() and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} * {primary()}"
        return value

    def expression():
        value = product()
        while peek() in ("+", "|", "^"):
            operator = "either" if take() != "^" else "differ"
            value = f"{operator}({value}, {product()})"
        return value

    value = expression()
    if position != len(tokens):
        fail(f"cannot parse the condition '{text}'")
    return value


def either(first, second):
    return first + second - first * second


def differ(first, second):
    return first * (1 - second) + second * (1 - first)


# Clock-pin energy per toggle of a register cell as a function of its pins' duties
def clock_energy_function(cell_name, pin, cell):
    pins = set()
    terms = [f"{joules!r} * {condition_expression(when, pins) if when else 1}"
             for when, joules in cell["pins"][pin]["energy"]]
    unknown = pins - set(cell["pins"])
    if unknown:
        fail(f"the clock pin power of {cell_name} depends on {', '.join(sorted(unknown))}, which it does not have")
    # The conditions are compiled once, because every register evaluates them.
    function = eval(f"lambda duty: {' + '.join(terms) or '0.0'}", {"either": either, "differ": differ})
    return function, sorted(pins)


# Read the final DEF: cells and the pins of every net
def read_def(path):
    say(f"reading the DEF {path}")
    with open_text(path, "DEF") as handle:
        text = handle.read()
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        header = re.search(rf"^{name} (\d+) ;", text, re.M)
        end = text.find(f"\nEND {name}", header.end()) if header else -1
        if end < 0:
            fail(f"{path} has no whole {name} section, so it is cut")
        sections[name] = (int(header.group(1)), header.end(), end)

    # Components, one a line
    declared, start, end = sections["COMPONENTS"]
    components = {name.replace("\\", ""): cell
                  for name, cell in re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)}

    # Net pins, up to the net's first property or its end
    nets = {}
    pin_net = {}
    declared_nets, start, end = sections["NETS"]
    net_start = re.compile(r"\n[ \t]*- (\S+)([^+;]*)")
    match = net_start.search(text, start, end)
    while match:
        name = match.group(1).replace("\\", "")
        pins = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(match.group(2))]
        nets[name] = pins
        for pin in pins:
            pin_net[pin] = name
        match = net_start.search(text, match.end(), end)
    for what, count, found in (("components", declared, len(components)), ("nets", declared_nets, len(nets))):
        if count != found:
            fail(f"{path} declares {count} {what}, and {found} are read, so it is cut")
    say(f"{len(components)} components, {len(nets)} nets")
    return components, nets, pin_net


# Trace the clock from its port through buffers and gates to every sink
def trace_clock(port, nets, pin_net, instances, cells):
    if ("PIN", port) not in pin_net:
        fail(f"port {port} is on no net of the DEF")
    tree, gates, flops, macro_pins = set(), {}, {}, []
    queue = collections.deque([(pin_net[("PIN", port)], None)])
    seen = set()
    while queue:
        net, gate = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            if instance not in instances:
                fail(f"clock net {net} reaches {instance}, which the power table does not list")
            cell_name = instances[instance]["cell"]
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"clock net {net} reaches {instance} ({cell_name}), whose cell no buffer, register or macro "
                     f"Liberty file describes")
            pin_data = cell["pins"].get(pin)
            if pin_data is None:
                fail(f"clock net {net} reaches pin {pin} of {instance}, which its cell {cell_name} does not have")
            if pin_data["direction"] == "output":
                continue
            if cell["kind"] == "buffer":
                tree.add(instance)
                queue.extend((pin_net[(instance, name)], gate) for name, data in cell["pins"].items()
                             if data["direction"] == "output" and (instance, name) in pin_net)
            elif cell["kind"] == "gate" and pin_data["clock"]:
                gates[instance] = {"gate": gate, "registers": 0}
                queue.extend((pin_net[(instance, name)], instance) for name, data in cell["pins"].items()
                             if data["direction"] == "output" and (instance, name) in pin_net)
            elif cell["kind"] == "flop" and pin_data["clock"]:
                flops[instance] = {"gate": gate, "pin": pin}
                if gate:
                    gates[gate]["registers"] += 1
            elif cell["kind"] == "macro" and pin_data["clock"]:
                macro_pins.append((instance, pin, gate))
            else:
                fail(f"clock net {net} reaches pin {pin} of {instance} ({cell_name}), "
                     f"which is no buffer, gate, register clock or macro clock")
    say(f"clock trace: {len(seen)} nets, {len(tree)} buffers and inverters, {len(gates)} gates, "
        f"{len(flops)} registers, {len(macro_pins)} macro clock pins")
    return tree, gates, flops, macro_pins


def activity_of(activity, instance, pin):
    name = f"{instance}.{pin}"
    if name not in activity:
        fail(f"the activity file gives no activity for pin {name}")
    return activity[name]


# Liberty clock-pin power of a register at its pins' duties
def clock_pin_watts(instance, pin, cell_name, cells, activity, functions):
    if (cell_name, pin) not in functions:
        functions[(cell_name, pin)] = clock_energy_function(cell_name, pin, cells[cell_name])
    function, pins = functions[(cell_name, pin)]
    duty = {name: activity_of(activity, instance, name)[1] for name in pins}
    return activity_of(activity, instance, pin)[0] * function(duty)


def vt_of(cell):
    for suffix, vt in VT_OF_SUFFIX.items():
        if cell.endswith(suffix):
            return vt
    return None


def mw(value):
    return f"{value * 1e3:.2f}"


def simple_table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Fixed macro power that the limits assume and sign-off adds
def fixed_macro_watts(path, macro_cells):
    try:
        with open(path, "rb") as handle:
            macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"cannot read [power] macro_mw from {path}: {error}")
    missing = sorted(set(macro_cells) - set(macro_mw))
    if missing:
        fail(f"{path} gives no macro_mw for {', '.join(missing)}")
    return sum(macro_mw[cell] for cell in macro_cells) * 1e-3


# Check the rows against the report's own figures
def reconcile(rows, fixed_watts, figures):
    def watts(*names):
        return sum(rows[name]["internal"] + rows[name]["switching"] + rows[name]["leakage"] for name in names)

    total = watts(*rows) + fixed_watts
    parts = {part: sum(entry[part] for entry in rows.values()) for part in ("internal", "switching", "leakage")}
    checks = [
        ("internal power", parts["internal"], "internal_power_mw"),
        ("switching power", parts["switching"], "switching_power_mw"),
        ("leakage power", parts["leakage"], "leakage_power_mw"),
        ("clock cells", watts("tree", "gates"), "clock_power_mw"),
        ("registers", watts("flops", "flop clock gated", "flop clock ungated"), "sequential_power_mw"),
        ("combinational cells", watts("hold", "repair", "ports", "scan", "logic", "physical"),
         "combinational_power_mw"),
        ("macros with the fixed power", watts("macro clock", "macro access", "macro leakage") + fixed_watts,
         "macro_power_mw"),
        ("total", total, "power_mw"),
    ]
    for label, ours, key in checks:
        say(f"{label}: {ours * 1e3:.3f} mW against the report's {key} {figures[key]:.3f} mW")
        if abs(ours * 1e3 - figures[key]) > TOLERANCE_MW:
            fail(f"the table gives {ours * 1e3:.3f} mW for the {label}, and the report's {key} is "
                 f"{figures[key]:.3f} mW")
    return total


def share(part, whole):
    return f"{part / whole * 100:.1f}" if whole else "0.0"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by part of the block")
    parser.add_argument("run", help="sign-off run folder of the block")
    parser.add_argument("--def", dest="def_path", help="final DEF (the run's layout/final.def unless given)")
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                         "signoff", "jaluit_sre.limits.toml"))
    parser.add_argument("--out", help="RST file to write")
    arguments = parser.parse_args()
    run = arguments.run
    if not os.path.isdir(run):
        fail(f"the sign-off run folder {run} does not exist")

    figures = read_report(run)
    instances = read_instances(run)
    activity = read_activity(run)
    (port, register_count), groups = read_clock_groups(run)
    cells = read_liberty_cells(liberty_paths(run), figures["clock_slew_ps"])
    components, nets, pin_net = read_def(arguments.def_path or os.path.join(run, "layout", "final.def"))

    # Match the DEF against the power table
    only_def = set(components) - set(instances)
    only_table = set(instances) - set(components)
    if only_def or only_table:
        sample = sorted(only_def)[:3] + sorted(only_table)[:3]
        fail(f"{len(only_def)} DEF cells are not in the power table and {len(only_table)} listed cells are not "
             f"in the DEF (such as {', '.join(sample)})")
    wrong = [name for name, cell in components.items() if instances[name]["cell"] != cell]
    if wrong:
        fail(f"{len(wrong)} cells differ in master between the DEF and the power table, such as {wrong[0]}")

    tree, gates, flops, macro_pins = trace_clock(port, nets, pin_net, instances, cells)
    clock_cells = tree | set(gates)
    if clock_cells != groups["clock"]:
        extra = sorted(clock_cells - groups["clock"])[:3]
        short = sorted(groups["clock"] - clock_cells)[:3]
        fail(f"the traced clock network differs from the run's clock group: traced only {extra}, grouped only {short}")
    macros = {instance for instance, _, _ in macro_pins}
    if set(flops) | macros != groups["sequential"] or len(flops) + len(macros) != register_count:
        fail(f"{len(flops)} traced registers and {len(macros)} macros do not match the run's "
             f"{len(groups['sequential'])} sequential cells")

    # Classify every instance
    clock_hz = activity.get(port, (0.0, 0.0))[0]
    if not clock_hz:
        fail(f"the activity file gives no toggle rate for port {port}")
    cycles = figures["bench_cycles_per_block"]
    rows = {row: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0} for row in ROW_LABELS}

    def add(row, internal, switching, leakage):
        entry = rows[row]
        entry["cells"] += 1
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage

    leakage_by_vt = {vt: [0, 0.0] for vt in list(VT_OF_SUFFIX.values()) + ["SRAM macros", "physical"]}
    macro_pin_rows = []
    macro_rest = {}
    functions = {}
    calibration = []
    for name, data in instances.items():
        cell = data["cell"]
        parts = (data["internal"], data["switching"], data["leakage"])
        vt = "SRAM macros" if name in macros else "physical" if PHYSICAL.match(cell) else vt_of(cell)
        if vt is None:
            fail(f"{name} ({cell}) is neither a macro nor a cell of a known threshold voltage")
        leakage_by_vt[vt][0] += 1
        leakage_by_vt[vt][1] += data["leakage"]

        if name in tree:
            add("tree", *parts)
        elif name in gates:
            add("gates", *parts)
        elif name in flops:
            pin = flops[name]["pin"]
            clock_watts = clock_pin_watts(name, pin, cell, cells, activity, functions)
            add("flop clock gated" if flops[name]["gate"] else "flop clock ungated", clock_watts, 0.0, 0.0)
            add("flops", data["internal"] - clock_watts, data["switching"], data["leakage"])
            toggling = [other for other in cells[cell]["pins"]
                        if other != pin and activity_of(activity, name, other)[0] > 0]
            if not toggling and data["internal"] > 0:
                calibration.append(clock_watts / data["internal"])
        elif name in macros:
            clock_total = 0.0
            for pin in (pin for instance, pin, _ in macro_pins if instance == name):
                if pin not in ENABLE_OF_CLOCK:
                    fail(f"macro clock pin {name}.{pin} has no known enable pin")
                rate = activity_of(activity, name, pin)[0]
                edge_joules = sum(joules for when, joules in cells[cell]["pins"][pin]["energy"] if not when)
                clock_watts = rate * edge_joules
                clock_total += clock_watts
                add("macro clock", clock_watts, 0.0, 0.0)
                enable = ENABLE_OF_CLOCK[pin]
                duty = activity_of(activity, name, enable)[1]
                macro_pin_rows.append({"instance": name, "pin": pin, "enable": enable, "clock": clock_watts,
                                       "clock_cycles": rate / clock_hz * cycles, "enable_cycles": duty * cycles,
                                       "gated": edge_joules * clock_hz * duty})
            add("macro access", data["internal"] - clock_total, data["switching"], 0.0)
            add("macro leakage", 0.0, 0.0, data["leakage"])
            macro_rest[name] = (data["internal"] + data["switching"] - clock_total, data["leakage"])
        elif vt == "physical":
            add("physical", *parts)
        else:
            leaf = name.rsplit(".", 1)[-1]
            add(next((origin for origin, pattern in LOGIC_ORIGINS if pattern.fullmatch(leaf)), "logic"), *parts)

    fixed_watts = fixed_macro_watts(arguments.limits, [instances[name]["cell"] for name in macros])
    total = reconcile(rows, fixed_watts, figures)

    # Power by part
    sections = []
    table = []
    for group, members in ROW_GROUPS:
        subtotal = 0.0
        for row in members:
            entry = rows[row]
            watts = entry["internal"] + entry["switching"] + entry["leakage"]
            subtotal += watts
            table.append([ROW_LABELS[row], entry["cells"], mw(entry["internal"]), mw(entry["switching"]),
                          mw(entry["leakage"]), mw(watts), share(watts, total)])
        if group == "SRAMs":
            subtotal += fixed_watts
            table.append(["SRAM fixed power ([power] macro_mw)", len(macros), "", "", "", mw(fixed_watts),
                          share(fixed_watts, total)])
        table.append([f"**{group}**", "", "", "", "", f"**{mw(subtotal)}**", f"**{share(subtotal, total)}**"])
    internal, switching, leakage = (sum(entry[part] for entry in rows.values())
                                    for part in ("internal", "switching", "leakage"))
    table.append(["**Total**", len(instances), mw(internal), mw(switching), mw(leakage), f"**{mw(total)}**",
                  "100.0"])
    table.append(["Sign-off report (power_mw)", "", "", "", "", f"{figures['power_mw']:.2f}", ""])
    sections.append(("Power by part", simple_table(
        ["Part", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"], table)))

    # SRAMs by clock pin
    table = []
    listed = set()
    for row in macro_pin_rows:
        rest = ["", ""] if row["instance"] in listed else [mw(watts) for watts in macro_rest[row["instance"]]]
        listed.add(row["instance"])
        table.append([row["instance"], row["pin"], mw(row["clock"]), *rest, f"{row['clock_cycles']:.2f}",
                      row["enable"], f"{row['enable_cycles']:.2f}", mw(row["gated"]), mw(row["clock"] - row["gated"])])
    clock = sum(row["clock"] for row in macro_pin_rows)
    gated = sum(row["gated"] for row in macro_pin_rows)
    table.append(["**All SRAMs**", "", mw(clock), mw(sum(rest[0] for rest in macro_rest.values())),
                  mw(sum(rest[1] for rest in macro_rest.values())), "", "", "", mw(gated), mw(clock - gated)])
    sections.append(("SRAM clock and access", simple_table(
        ["Instance", "Clock pin", "Clock (mW)", "Access (mW)", "Leakage (mW)", "Clock cycles per block", "Enable",
         "Enabled cycles per block", "Clock if gated by enable (mW)", "Saving (mW)"], table)))

    # Leakage by threshold voltage
    table = [[VT_LABELS.get(vt, vt), count, f"{watts * 1e3:.3f}", share(watts, leakage)]
             for vt, (count, watts) in leakage_by_vt.items()]
    table.append(["**Total**", len(instances), f"{leakage * 1e3:.3f}", "100.0"])
    sections.append(("Leakage by threshold voltage",
                     simple_table(["Threshold voltage", "Cells", "Leakage (mW)", "Share (%)"], table)))

    # Clock gating of the registers
    behind = sum(1 for flop in flops.values() if flop["gate"])
    enable_duty = {gate: activity_of(activity, gate, "ENA")[1] for gate in gates}
    gated_registers = sum(data["registers"] for data in gates.values())
    weighted = sum(enable_duty[gate] * data["registers"] for gate, data in gates.items()) / max(gated_registers, 1)
    register_rate = sum(activity_of(activity, name, flop["pin"])[0] for name, flop in flops.items()) / len(flops)
    table = [
        ["Registers", len(flops)],
        ["Registers behind a clock gate", f"{behind} ({share(behind, len(flops))} %)"],
        ["Clock gates, and of them driving registers", f"{len(gates)}, {sum(1 for g in gates.values() if g['registers'])}"],
        ["Enable duty, weighted by registers", f"{weighted:.3f}"],
        ["Enable duty, mean over gates", f"{sum(enable_duty.values()) / max(len(gates), 1):.3f}"],
        ["Register clock cycles per block, mean", f"{register_rate / clock_hz * cycles:.2f}"],
    ]
    sections.append(("Clock gating", simple_table(["Figure", "Value"], table)))
    # Ungated registers by top-level instance
    ungated = collections.defaultdict(lambda: [0, 0.0])
    for name, flop in flops.items():
        if not flop["gate"]:
            unit = ungated[name.split(".", 1)[0] if "." in name else "top level"]
            unit[0] += 1
            unit[1] += clock_pin_watts(name, flop["pin"], instances[name]["cell"], cells, activity, functions)
    table = [[unit, count, mw(watts)] for unit, (count, watts) in sorted(ungated.items(), key=lambda item: -item[1][0])]
    sections.append(("Ungated registers", simple_table(["Instance", "Registers", "Clock pins (mW)"], table)))

    top = sorted(gates.items(), key=lambda item: (-item[1]["registers"], item[0]))[:10]
    table = [[gate, data["registers"], f"{enable_duty[gate]:.3f}", f"{enable_duty[gate] * cycles:.2f}"]
             for gate, data in top]
    sections.append(("Clock gates with most registers", simple_table(
        ["Clock gate", "Registers", "Enable duty", "Enabled cycles per block"], table)))

    # Method
    method = (f"The register clock pin power is an estimate. It is the Liberty internal energy of each register's "
              f"clock pin at a {figures['clock_slew_ps']:.1f} ps slew (the run's clock_slew_ps), each condition "
              f"weighted by the duties of its pins, times the pin's toggle rate. It is taken out of the registers' "
              f"own power, so the total is unchanged.")
    if calibration:
        median = sorted(calibration)[len(calibration) // 2]
        method += (f" On the {len(calibration)} registers whose other pins never toggle, the estimate is "
                   f"{median * 100:.0f} % (median) of their whole internal power.")
    method += ("\n\nSRAM power rests on the abstract Liberty views, so it is an estimate. The clock term is the "
               "Liberty energy of each clock edge times the pin's toggle rate, and access is the rest of the "
               "macro's internal and switching power. The fixed power is the limits' assumption for static IR drop, "
               "which sign-off adds to the total. Cycles per block scale a pin's toggle rate, or its enable duty, to "
               f"the {cycles} cycles of a block against the clock port's own toggle rate "
               f"({clock_hz / 2e9:.4f} GHz in the workload).")
    sections.append(("Method", method))

    text = "\n\n".join(f"{title}\n{'-' * len(title)}\n\n{body}" for title, body in sections) + "\n"
    print(text, end="")
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
        say(f"wrote {arguments.out}")
    say(f"PASS the table adds up to {total * 1e3:.2f} mW, within {TOLERANCE_MW} mW of the report")


if __name__ == "__main__":
    main()
