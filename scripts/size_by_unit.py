#!/usr/bin/env python3
"""Cells by unit, and the hold and repair buffers of the layout by cause and unit"""

import argparse
import collections
import re
import sys

UNITS = [
    ("packet decoder, stripe control, registers", ["u_packet_decoder", "u_stripe_control", "u_config_regs"]),
    ("window line buffer", ["u_line_buffer"]),
    ("sub-pixel interpolator", ["u_interpolator"]),
    ("match array", ["u_match_array"]),
    ("fusion", ["u_fusion"]),
    ("back-projection refiner", ["u_refiner"]),
    ("output formatter", ["u_output_formatter"]),
    ("port skid buffers, reset synchronizer", ["u_in_skid", "u_out_skid", "u_reset_sync"]),
]
TOP = "top level"
SHARED = "shared by several units"
SPARES = "spare cells"
UNIT_OF_INSTANCE = {instance: unit for unit, instances in UNITS for instance in instances}
ROW_ORDER = [unit for unit, _ in UNITS] + [TOP, SHARED, SPARES]

# Cells that the layout adds, by the names that each step gives them
ORIGINS = [
    ("repair", r"(rebuffer|load_slew|split|wire|max_cap|max_length|fanout)\d+"),
    ("hold", r"hold\d+"),
    ("clock", r"clkbuf_.*|clkload\d+|clock_trunk_\d+|clock_ports_root|clock_vertical_root|clock_macro_\d+"),
    ("scan", r"scan_(enable|in|out)_buffer_[\d_]+"),
    ("ports", r"(input|output)\d+"),
    ("rebuilt", r"(remap|clone)\d+"),
]
# Spare cells, their tie cells among them, serve no unit and have a row of
# their own
SPARE = re.compile(r"spare_\d+_\d+_\w+")
ADDED = ["repair", "hold", "clock", "scan", "ports", "rebuilt", "ties", "spares"]
NOT_CELLS = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK", "PAD"}

# Hold buffers by cause. Each hold buffer's chain is followed downstream
# through hold buffers and on through combinational cells (repair and port
# buffers among them) to the first pins that end a timing path, and upstream
# through hold, repair and port buffers alone to the pin that drives it. The
# first cause that fits names the buffer:
#   input port    the chain starts at an input port (directly or through an
#                 input port buffer), whatever it ends on
#   SRAM input    it ends on a pin of an SRAM macro (masters fake*)
#   scan shift    it ends on a scan pin of a flip-flop (SI, SE)
#   output port   it ends on an output port
#   register to register  it ends on another pin of a register: a flip-flop's
#                 D, a latch's D or a clock gate's enable
# A buffer that reaches no such pin, only clock pins or nothing, fails the
# report. Repair buffers take their cause from the kind in their name.
HOLD = re.compile(r"hold\d+")
HOLD_CAUSES = ["input port", "SRAM input", "scan shift", "output port", "register to register"]
REPAIR_KINDS = ["rebuffer", "load_slew", "split", "wire", "max_cap", "max_length", "fanout"]
SCAN_PINS = {"SI", "SE"}
BUFFERS = re.compile(r"hold\d+|(rebuffer|load_slew|split|wire|max_cap|max_length|fanout)\d+|input\d+")

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()\\])*)\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")


def say(message):
    print(f"size_by_unit: {message}", flush=True)


def fail(message):
    print(f"size_by_unit: FAIL {message}", flush=True)
    sys.exit(1)


def open_input(path, what):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")
    if not handle.read(1):
        fail(f"the {what} {path} is empty")
    handle.seek(0)
    return handle


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)\.", name)
    if not match:
        return TOP
    if match.group(1) not in UNIT_OF_INSTANCE:
        fail(f"cell {name} lies in {match.group(1)}, which no unit of this report holds")
    return UNIT_OF_INSTANCE[match.group(1)]


def lane_of(name):
    match = re.match(r"u_match_array\.g_lane\[(\d+)\]\.", name)
    return int(match.group(1)) if match else None


def net_name(text):
    return text.strip().lstrip("\\").strip()


# Read masters: class, size and pin directions
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open_input(path, "LEF") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "area": 0.0, "outputs": set(), "inputs": set(), "clocks": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    master["clocks"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    say(f"{len(masters)} masters read from {len(paths)} LEF files")
    return masters


def master_of(masters, name, where):
    if name not in masters:
        fail(f"{where} uses {name}, which no LEF given describes")
    return masters[name]


def is_flop(master_name):
    return re.match(r"(DFF|SDF)", master_name) is not None


def is_macro(master):
    return master["class"].startswith("BLOCK")


def is_sequential(master_name):
    return re.match(r"(DFF|SDF|DHL|DLL|ICG)", master_name) is not None


# Read the synthesized netlist: cells and their connections
def read_netlist(path, masters):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    statement = None
    say(f"reading the netlist {path}")
    with open_input(path, "netlist") as handle:
        for number, line in enumerate(handle, 1):
            if statement is not None:
                statement.append(line)
                if line.rstrip().endswith(");"):
                    master_name, name = statement[0]
                    master = master_of(masters, master_name, f"netlist cell {name}")
                    pins = PIN.findall("".join(statement[1:]))
                    if not pins:
                        fail(f"{path}:{number}: cell {name} has no pin that this report can read")
                    cells[name] = {"master": master_name, "pins": {}}
                    for pin, net in pins:
                        net = net_name(net)
                        if not net or net.startswith("{") or re.match(r"\d+'", net):
                            continue
                        cells[name]["pins"][pin] = net
                        if pin in master["outputs"]:
                            drivers[net] = (name, pin)
                        else:
                            loads[net].append((name, pin))
                    statement = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                statement = [(match.group(1), net_name(match.group(2)))]
    if statement is not None:
        fail(f"{path}: the netlist ends inside cell {statement[0][1]}")
    if not cells:
        fail(f"{path}: no cell found in the netlist")
    say(f"{len(cells)} netlist cells, {len(drivers)} driven nets")
    return cells, drivers, loads


# Read the DEF: components, rows and the pins of every net
def read_def(path, masters):
    components = {}
    nets = {}
    declared = {}
    rows = []
    units = None
    section = None
    current = None
    say(f"reading the DEF {path}")
    with open_input(path, "DEF") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
                current = None
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
                continue
            if words[0] == "UNITS":
                units = int(words[3])
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    nets.setdefault(current, [])
                    text = " ".join(words[2:])
                elif current is not None:
                    text = line
                else:
                    continue
                cut = re.search(r"(^|\s)[+;]", text)
                for instance, pin in CONNECTION.findall(text[:cut.start()] if cut else text):
                    nets[current].append((instance.replace("\\", ""), pin.replace("\\", "")))
                if cut:
                    current = None
    if units is None:
        fail(f"{path} gives no database units")
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            fail(f"{path} has no {section} section")
        if len(found) != declared[section]:
            fail(f"{path} declares {declared[section]} {section.lower()}, {len(found)} read")
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        fail(f"{path} has fewer than two rows, so the core is unknown")
    for name, master_name in components.items():
        master_of(masters, master_name, f"DEF component {name}")
    core = (min(row[0] for row in rows), heights[0],
            max(row[2] for row in rows), heights[-1] + heights[1] - heights[0])
    say(f"{len(components)} components and {len(nets)} nets in the DEF")
    return components, nets, [value / units for value in core]


def pins_by_instance(nets):
    pins_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[instance].append((pin, net))
    return pins_of


# Follow added cells to the synthesized cells that they serve
def attribute_added(added, components, nets, masters, original, pins_of):
    units = {}

    def reach(name, downstream, seen):
        if name in units.get(downstream, {}):
            return units[downstream][name]
        found = set()
        master = masters[components[name]]
        for pin, net in pins_of[name]:
            if (pin in master["outputs"]) != downstream:
                continue
            for other, other_pin in nets[net]:
                if other in (name, "PIN"):
                    continue
                other_master = masters[components[other]]
                toward = other_pin in (other_master["inputs"] if downstream else other_master["outputs"])
                if not toward:
                    continue
                if other in original:
                    found.add(original[other])
                elif other not in seen:
                    seen.add(other)
                    found |= reach(other, downstream, seen)
        units.setdefault(downstream, {})[name] = found
        return found

    result = {}
    for name in added:
        found = reach(name, True, {name}) or reach(name, False, {name})
        if len(found) == 1:
            result[name] = next(iter(found))
        elif found:
            result[name] = SHARED
        else:
            result[name] = TOP
    return result


# Give each hold buffer its cause, as the comment at HOLD_CAUSES says
def hold_causes(holds, components, nets, masters, pins_of):
    reached = {}

    def sink(name, pin):
        if name == "PIN":
            return {"output port"}
        master_name = components[name]
        master = masters[master_name]
        if pin not in master["inputs"] or pin in master["clocks"]:
            return set()
        if is_macro(master):
            return {"SRAM input"}
        if is_sequential(master_name):
            return {"scan shift"} if pin in SCAN_PINS and not master_name.startswith("ICG") else {"register to register"}
        return downstream(name)

    # The path ends that a cell's outputs reach, through combinational cells
    def downstream(name):
        if name in reached:
            return reached[name]
        reached[name] = set()
        found = set()
        master = masters[components[name]]
        for pin, net in pins_of[name]:
            if pin not in master["outputs"]:
                continue
            for other, other_pin in nets[net]:
                if other != name:
                    found |= sink(other, other_pin)
        reached[name] = found
        return found

    # Whether a chain of buffers starts at an input port: a port on a net
    # that no cell drives
    def from_port(name, seen):
        master = masters[components[name]]
        for pin, net in pins_of[name]:
            if pin not in master["inputs"]:
                continue
            drivers = [other for other, other_pin in nets[net]
                       if other != "PIN" and other_pin in masters[components[other]]["outputs"]]
            if not drivers and any(other == "PIN" for other, _ in nets[net]):
                return True
            for other in drivers:
                if other not in seen and BUFFERS.fullmatch(other):
                    seen.add(other)
                    if from_port(other, seen):
                        return True
        return False

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * len(components)))
    causes = {}
    several = 0
    for name in holds:
        ends = downstream(name)
        if not ends:
            fail(f"hold buffer {name} ({components[name]}) reaches no pin whose cause this report can tell: "
                 f"no register, SRAM or port pin past it")
        if from_port(name, {name}):
            ends = ends | {"input port"}
        causes[name] = next(cause for cause in HOLD_CAUSES if cause in ends)
        several += len(ends) > 1
    return causes, several


# Count the cells whose every path ends at registers of one owner, such as
# one filter or one group of like filters
def cells_by_owner(cells, loads, masters, owner_of_register):
    many = "*"
    owner = {}

    def follow(name):
        if name in owner:
            return owner[name]
        owner[name] = many
        master = masters[cells[name]["master"]]
        found = None
        for pin, net in cells[name]["pins"].items():
            if pin not in master["outputs"]:
                continue
            if net not in loads:
                found = many
            for load, load_pin in loads.get(net, []):
                load_master = masters[cells[load]["master"]]
                if load in owner_of_register:
                    token = owner_of_register[load] or many
                elif is_macro(load_master) or load_pin in load_master["clocks"]:
                    token = many
                else:
                    token = follow(load)
                if token is None:
                    continue
                if found is None:
                    found = token
                elif found != token:
                    found = many
            if found == many:
                break
        owner[name] = found
        return found

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 4 * len(cells)))
    counts = collections.Counter()
    for name, cell in cells.items():
        if name in owner_of_register:
            counts[owner_of_register[name]] += 1
        elif not is_macro(masters[cell["master"]]):
            counts[follow(name)] += 1
    counts.pop("", None)
    counts.pop(many, None)
    counts.pop(None, None)
    return counts


def format_row(values, widths):
    return "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                     for index, (value, width) in enumerate(zip(values, widths)))


def simple_table(header, rows):
    text = [[str(value) if not isinstance(value, int) else f"{value:,}" for value in row] for row in rows]
    widths = [max(len(str(row[index])) for row in [header] + text) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, format_row(header, widths), rule]
    lines += [format_row(row, widths) for row in text]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cells by unit, from the synthesized netlist and a DEF of its layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--causes", help="write the hold and repair buffers by cause and unit here as TSV")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    cells, drivers, loads = read_netlist(arguments.netlist, masters)
    components, nets, core = read_def(arguments.def_file, masters)

    # Synthesized cells, flip-flops and the inverters on their outputs
    synthesized = collections.Counter()
    flops = collections.Counter()
    inverters = collections.Counter()
    synthesized_area = 0.0
    macros = 0
    lanes = collections.Counter()
    inverted = set()
    for name, cell in cells.items():
        master = masters[cell["master"]]
        if is_macro(master):
            macros += 1
            synthesized_area += master["area"]
            continue
        unit = unit_of(name)
        synthesized[unit] += 1
        cell_area = master["area"]
        if is_flop(cell["master"]):
            flops[unit] += 1
            twin = re.sub(r"^DFFHQN", "SDFH", cell["master"])
            cell_area = master_of(masters, twin, f"the scan twin of {name}")["area"]
        synthesized_area += cell_area
        if lane_of(name) is not None:
            lanes[lane_of(name)] += 1
        if cell["master"].startswith("INV"):
            driver = drivers.get(cell["pins"].get("A"))
            if driver and is_flop(cells[driver[0]]["master"]):
                inverters[unit] += 1
                inverted.add(driver[0])
    say(f"{sum(synthesized.values())} synthesized cells, {sum(flops.values())} flip-flops, "
        f"{sum(inverters.values())} inverters on the outputs of {len(inverted)} flip-flops")

    # Sort the cells of the layout into kept, added and removed ones
    routed_cells = {}
    taps = 0
    area = collections.Counter()
    for name, master_name in components.items():
        master = masters[master_name]
        if master["class"] == "CORE WELLTAP" or master["class"].startswith("ENDCAP"):
            taps += 1
            area["taps"] += master["area"]
        elif is_macro(master):
            area["macros"] += master["area"]
        elif master["class"] not in NOT_CELLS:
            routed_cells[name] = master_name
            area["cells"] += master["area"]
            if SPARE.fullmatch(name):
                area["spares"] += master["area"]
    original = {name: unit_of(name) for name in routed_cells if name in cells}
    for name, master_name in components.items():
        if name in cells and is_macro(masters[master_name]):
            original[name] = unit_of(name)
    added = [name for name in routed_cells if name not in cells]
    origin = {}
    unknown = []
    for name in added:
        if SPARE.fullmatch(name):
            origin[name] = "spares"
            continue
        if masters[routed_cells[name]]["class"].startswith("CORE TIE"):
            origin[name] = "ties"
            continue
        for kind, pattern in ORIGINS:
            if re.fullmatch(pattern, name):
                origin[name] = kind
                break
        else:
            unknown.append(name)
    if unknown:
        fail(f"{len(unknown)} cells of the layout have a name of no known origin, such as {', '.join(unknown[:5])}")
    say(f"{len(routed_cells)} cells in the layout, {len(added)} added by it; following each to the unit it serves")
    pins_of = pins_by_instance(nets)
    served = attribute_added([name for name in added if origin[name] != "spares"], components, nets, masters, original,
                             pins_of)
    served.update({name: SPARES for name in added if origin[name] == "spares"})
    holds = [name for name in added if origin[name] == "hold"]
    say(f"following {len(holds)} hold buffers to the pins that their chains end on")
    cause_of, several = hold_causes(holds, components, nets, masters, pins_of)
    for name in added:
        if origin[name] == "repair":
            cause_of[name] = re.match(r"([a-z_]+?)\d+$", name).group(1)
    hold_by = collections.Counter(cause_of[name] for name in holds)
    say("hold buffers by cause: " + ", ".join(f"{hold_by[cause]} {cause}" for cause in HOLD_CAUSES) +
        f"; {several} of them fit more than one cause and took the first")
    added_by = collections.defaultdict(collections.Counter)
    for name in added:
        added_by[served[name]][origin[name]] += 1
    removed = collections.Counter()
    removed_flops = 0
    for name, cell in cells.items():
        if name not in components and not is_macro(masters[cell["master"]]):
            removed[unit_of(name)] += 1
            removed_flops += is_flop(cell["master"])
    kept = collections.Counter(original[name] for name in routed_cells if name in original)

    # Filters
    say("tracing the cells that serve each filter alone")
    filter_of = {}
    for name, cell in cells.items():
        if is_flop(cell["master"]):
            match = re.match(r"(.*\.u_(?:[a-z]+_)?filter)\.", name)
            filter_of[name] = match.group(1) if match else ""
    group_of = {name: re.sub(r"\[\d+\]", "[*]", instance) for name, instance in filter_of.items()}
    filter_counts = cells_by_owner(cells, loads, masters, filter_of)
    group_counts = cells_by_owner(cells, loads, masters, group_of)
    filter_registers = collections.Counter(instance for instance in filter_of.values() if instance)

    # Flip-flops by register, indices left out
    registers = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if is_flop(cell["master"]):
            register = re.sub(r"\[\d+\]", "[*]", re.sub(r"(\[\d+\])*\$.*", "", name))
            registers[unit_of(name)][register] += 1

    # Main table
    lines = []
    header = ["unit", "synthesized", "flip-flops", "QN inverters", "repair", "hold", "clock", "spares", "other",
              "layout"]
    other_header = ["unit", "scan", "port buffers", "rebuilt gates", "ties", "removed", "other"]
    rows = []
    other_rows = []
    for unit in ROW_ORDER:
        counts = added_by.get(unit, collections.Counter())
        other = counts["scan"] + counts["ports"] + counts["rebuilt"] + counts["ties"] - removed[unit]
        routed = kept[unit] + sum(counts.values())
        values = [synthesized[unit], flops[unit], inverters[unit], counts["repair"], counts["hold"],
                  counts["clock"], counts["spares"], other, routed]
        if synthesized[unit] + counts["repair"] + counts["hold"] + counts["clock"] + counts["spares"] + other != routed:
            fail(f"{unit}: {routed} cells of the layout do not follow from the synthesized, added and removed ones")
        if any(values):
            rows.append([unit] + values)
            other_rows.append([unit, counts["scan"], counts["ports"], counts["rebuilt"], counts["ties"],
                               -removed[unit], other])
    rows.append(["total"] + [sum(row[index] for row in rows) for index in range(1, len(header))])
    other_rows.append(["total"] + [sum(row[index] for row in other_rows) for index in range(1, len(other_header))])
    if rows[-1][-1] != len(routed_cells) or rows[-1][1] != len(cells) - macros:
        fail("the unit rows do not add up to the cells of the netlist and the DEF")
    spare_column = header.index("spares") - 1
    spare_count = rows[-1][1 + spare_column]
    rows.append(["total, spares apart"] + [value - spare_count if index in (spare_column, len(header) - 2) else value
                                           for index, value in enumerate(rows[-1][1:])])
    lines.append("Cells by unit")
    lines += simple_table(header, rows)
    lines.append("")
    lines.append("Other changes of the layout, by unit")
    lines += simple_table(other_header, other_rows)
    lines.append("")

    # Added cells by origin
    lines.append("Cells added by the layout, by origin")
    by_origin = collections.Counter(origin.values())
    masters_of = collections.defaultdict(collections.Counter)
    for name in added:
        masters_of[origin[name]][re.sub(r"_ASAP7_75t_", "_", routed_cells[name])] += 1
    origin_rows = []
    for kind in ADDED:
        common = ", ".join(f"{count} {master}" for master, count in masters_of[kind].most_common(3))
        origin_rows.append([kind, by_origin[kind], common])
    origin_rows.append(["removed", sum(removed.values()), f"{removed_flops} flip-flops among them"])
    lines += simple_table(["origin", "cells", "most used"], origin_rows)
    lines.append("")

    # Hold and repair buffers by cause and unit. Causes that no buffer has
    # are left out of the printed table and kept in the TSV.
    causes_by = collections.defaultdict(collections.Counter)
    for name, cause in cause_of.items():
        causes_by[served[name]][(origin[name], cause)] += 1
    columns = [("hold", cause) for cause in HOLD_CAUSES] + [("hold", "total")] + \
              [("repair", kind) for kind in REPAIR_KINDS] + [("repair", "total")]
    cause_rows = []
    for unit in ROW_ORDER:
        counts = causes_by.get(unit, collections.Counter())
        row = []
        for kind, cause in columns:
            row.append(sum(value for (k, _), value in counts.items() if k == kind) if cause == "total"
                       else counts[(kind, cause)])
        if any(row):
            cause_rows.append([unit] + row)
    cause_rows.append(["total"] + [sum(row[index] for row in cause_rows) for index in range(1, len(columns) + 1)])
    for kind in ("hold", "repair"):
        if cause_rows[-1][1 + columns.index((kind, "total"))] != by_origin[kind]:
            fail(f"the {kind} buffers by cause do not add up to the {by_origin[kind]} {kind} cells of the layout")
    shown = [index for index, (kind, cause) in enumerate(columns) if cause == "total" or cause_rows[-1][1 + index]]
    absent = [f"{kind} {cause}" for index, (kind, cause) in enumerate(columns) if index not in shown]
    lines.append("Hold and repair buffers by cause and unit")
    lines.append("Hold buffers take the first cause that fits: in port (the chain starts at an input port), then by")
    lines.append("the pins that it ends on past combinational cells, SRAM (an SRAM macro's pin), scan (a flip-flop's")
    lines.append("SI or SE), out port (an output port), reg to reg (another register pin). Repair buffers take the")
    lines.append("kind in their name. The hold and repair columns are the totals. A buffer's unit is that of the")
    lines.append("synthesized cells that it ends on, as in the table of cells by unit.")
    names = {"input port": "in port", "SRAM input": "SRAM", "scan shift": "scan", "output port": "out port",
             "register to register": "reg to reg"}
    lines += simple_table(["unit"] + [kind if cause == "total" else names.get(cause, cause)
                                      for kind, cause in (columns[i] for i in shown)],
                          [[row[0]] + [row[1 + i] for i in shown] for row in cause_rows])
    if absent:
        lines.append(f"No buffers of the causes {', '.join(absent)}")
    lines.append("")

    # Match lanes
    lines.append("Synthesized cells of each match lane")
    lines += simple_table(["lane", "cells"], [[lane, lanes[lane]] for lane in sorted(lanes)])
    lines.append("")

    # Filters by group
    members = collections.defaultdict(list)
    for instance, count in filter_counts.items():
        members[re.sub(r"\[\d+\]", "[*]", instance)].append(count)
    filter_rows = []
    for group in sorted(group_counts):
        alone = members[group]
        filter_rows.append([group, len(alone), min(alone), max(alone), round(sum(alone) / len(alone)),
                            group_counts[group], round(group_counts[group] / len(alone)),
                            round(sum(filter_registers[name] for name in filter_registers
                                      if re.sub(r"\[\d+\]", "[*]", name) == group) / len(alone))])
    lines.append("Filters: cells whose every path ends at the registers of one filter (alone) or of one")
    lines.append("group of like filters (group), those registers included")
    lines += simple_table(["filter", "count", "least alone", "most alone", "mean alone", "group",
                           "group per filter", "registers each"], filter_rows)
    lines.append("")

    # Registers
    lines.append("Flip-flops by register, indices left out, the largest of each unit")
    register_rows = []
    for unit in ROW_ORDER:
        shown = registers[unit].most_common(6)
        for register, count in shown:
            register_rows.append([register, count])
        rest = sum(registers[unit].values()) - sum(count for _, count in shown)
        if rest:
            register_rows.append([f"{unit}, other registers", rest])
    lines += simple_table(["register", "flip-flops"], register_rows)
    lines.append("")

    # Utilization of the fixed core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    synthesized_used = synthesized_area + area["taps"]
    routed_used = area["cells"] + area["taps"] + area["macros"]
    lines.append("Utilization of the core, cells, taps and macros counted")
    lines += simple_table(["layout", "area um2", "utilization"], [
        [f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um", f"{core_area:.1f}", ""],
        ["macros", f"{area['macros']:.1f}", ""],
        [f"{taps} taps and end caps", f"{area['taps']:.1f}", ""],
        ["synthesized cells, flip-flops as scan twins", f"{synthesized_area - area['macros']:.1f}",
         f"{100 * synthesized_used / core_area:.2f}%"],
        ["cells of the layout", f"{area['cells']:.1f}", f"{100 * routed_used / core_area:.2f}%"],
        [f"spare cells, {100 * area['spares'] / area['cells']:.2f}% of the cells of the layout", f"{area['spares']:.1f}",
         f"{100 * area['spares'] / core_area:.2f}%"],
    ])

    for line in lines:
        print(line)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"report written to {arguments.out}")
    if arguments.causes:
        with open(arguments.causes, "w") as handle:
            handle.write("\t".join(["unit"] + [f"{kind} {cause}" for kind, cause in columns]) + "\n")
            for row in cause_rows:
                handle.write("\t".join(str(value) for value in row) + "\n")
        say(f"hold and repair buffers by cause and unit written to {arguments.causes}")
    say(f"PASS {len(cells) - macros} synthesized cells and {len(routed_cells)} of the layout sorted into units, "
        f"{spare_count} of them spares")


if __name__ == "__main__":
    main()
