#!/usr/bin/env python3
"""Timing models of two views folders, compared by port group"""

import argparse
import os
import re
import sys

DESIGN = "jaluit_sre"
CORNERS = ("SS", "TT", "FF")

# Kinds of arc: each timing type of an arc, with the tables that it may
# hold and the kind that each table gives. The clock tree arcs of clk give
# the insertion delay of the block's clock tree.
KINDS = ("setup", "hold", "delay", "transition", "clock_tree")
CONSTRAINTS = {"rise_constraint": None, "fall_constraint": None}
OUTPUTS = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition", "fall_transition": "transition"}
CLOCK_TREE = {"cell_rise": "clock_tree", "cell_fall": "clock_tree"}
ARC_TABLES = {
    "setup_rising": dict.fromkeys(CONSTRAINTS, "setup"),
    "setup_falling": dict.fromkeys(CONSTRAINTS, "setup"),
    "hold_rising": dict.fromkeys(CONSTRAINTS, "hold"),
    "hold_falling": dict.fromkeys(CONSTRAINTS, "hold"),
    "rising_edge": OUTPUTS,
    "falling_edge": OUTPUTS,
    "min_clock_tree_path": CLOCK_TREE,
    "max_clock_tree_path": CLOCK_TREE,
}
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}

# Views of release 1.3 and earlier hold one model a corner, the late one
MODELS = ("early", "late")


def model_names(corner, model):
    names = [f"{DESIGN}_{corner}_{model}.lib"]
    if model == "late":
        names.append(f"{DESIGN}_{corner}.lib")
    return names


def model_path(folder, corner, model):
    for name in model_names(corner, model):
        if os.path.isfile(os.path.join(folder, name)):
            return os.path.join(folder, name)
    return None


# Two index values within this of each other are the same point
INDEX_TOLERANCE = 1e-6


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, name, arguments, line):
        self.name = name
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


PUNCTUATION = set("(){}:;,")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            found.append((token, line))
        line += token.count("\n")
        position = match.end()
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path, text=None):
    """The library group of a Liberty file, or of its text where given, with its attributes and groups."""
    if text is None:
        with open(path) as handle:
            text = handle.read()
    items = tokens(text, path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise LibertyError(f"{path}: ends inside a group or statement")
        token, line = items[position]
        if expected and token != expected:
            raise LibertyError(f"{path}:{line}: '{expected}' expected, found '{token}'")
        position += 1
        return token, line

    def statement(parent):
        name, line = take()
        if name in PUNCTUATION:
            raise LibertyError(f"{path}:{line}: a name expected, found '{name}'")
        token, _ = take()
        if token == ":":
            value = []
            while True:
                token, at = take()
                if token == ";":
                    break
                if token in PUNCTUATION:
                    raise LibertyError(f"{path}:{at}: '{token}' in the value of {name}")
                value.append(unquote(token))
            parent.attributes[name] = " ".join(value)
            return
        if token != "(":
            raise LibertyError(f"{path}:{line}: ':' or '(' expected after {name}, found '{token}'")
        arguments = []
        while True:
            token, at = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token in PUNCTUATION:
                raise LibertyError(f"{path}:{at}: '{token}' inside the arguments of {name}")
            arguments.append(unquote(token))
        if position < len(items) and items[position][0] == "{":
            take("{")
            group = Group(name, arguments, line)
            while position < len(items) and items[position][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if position < len(items) and items[position][0] == ";":
                take(";")
            parent.attributes.setdefault(name, []).append(arguments)

    top = Group("file", [], 0)
    while position < len(items):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise LibertyError(f"{path} holds {len(libraries)} library groups and {len(top.groups)} groups in all, not one library")
    return libraries[0]


def numbers(text, path, where):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{path}: {where} holds a value that is not a number: {text.strip()[:60]!r}")


def read_table(group, templates, path, where):
    """Index axes and values of one table, with the template's axes where the table gives none."""
    if group.arguments[:1] and group.arguments[0] != "scalar" and group.arguments[0] not in templates:
        raise LibertyError(f"{path}:{group.line}: {where} names the template {group.arguments[0]}, which the library lacks")
    template = templates.get(group.arguments[0], {}) if group.arguments else {}
    axes = []
    for number in (1, 2, 3):
        key = f"index_{number}"
        given = group.attributes.get(key) or template.get(key)
        if not given:
            break
        variable = template.get(f"variable_{number}", "")
        axes.append((variable, tuple(numbers(given[0][0], path, f"{where} {key}"))))
    rows = group.attributes.get("values")
    if not rows or len(rows) != 1 or not rows[0]:
        raise LibertyError(f"{path}:{group.line}: {where} has no values")
    values = [numbers(row, path, f"{where} values") for row in rows[0]]
    size = [len(axis) for _, axis in axes]
    if not axes:
        shape_ok = len(values) == 1 and len(values[0]) == 1
    elif len(axes) == 1:
        shape_ok = len(values) == 1 and len(values[0]) == size[0]
    elif len(axes) == 2:
        shape_ok = len(values) == size[0] and all(len(row) == size[1] for row in values)
    else:
        shape_ok = False
    if not shape_ok:
        raise LibertyError(f"{path}:{group.line}: {where} has {sum(len(row) for row in values)} values in "
                           f"{len(values)} rows for axes of {size or 'a scalar'}")
    return axes, values


def read_model(path):
    """Per pin: direction, capacitance, and the tables of each arc, in ps."""
    library = parse_liberty(path)
    unit = library.attributes.get("time_unit", "1ns")
    if unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time unit {unit} is not one this comparison knows")
    scale = TIME_UNITS[unit]
    load_unit = library.attributes.get("capacitive_load_unit", [["1", "ff"]])[0]
    templates = {}
    for group in library.children("lu_table_template"):
        templates[group.arguments[0]] = {key: value for key, value in group.attributes.items()}
    cells = [cell for cell in library.children("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells {DESIGN}, not one")
    cell = cells[0]
    pins = {}
    entries = [(pin, None) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        if bus.children("timing"):
            raise LibertyError(f"{path}:{bus.line}: bus {bus.arguments[0]} has arcs of its own, not by bit")
        entries += [(pin, bus.arguments[0]) for pin in bus.children("pin")]
    for pin, bus in entries:
        for name in pin.arguments:
            if name in pins:
                raise LibertyError(f"{path}:{pin.line}: pin {name} is listed twice")
            if bus and not name.startswith(bus + "["):
                raise LibertyError(f"{path}:{pin.line}: pin {name} is not a bit of its bus {bus}")
            entry = {"direction": pin.attributes.get("direction", ""), "arcs": {}, "line": pin.line}
            if "capacitance" in pin.attributes:
                entry["capacitance"] = numbers(pin.attributes["capacitance"], path, f"capacitance of {name}")[0]
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind not in ARC_TABLES:
                    raise LibertyError(f"{path}:{timing.line}: pin {name} has an arc of type {kind}, which this comparison does not know")
                key = (timing.attributes.get("related_pin", ""), kind, timing.attributes.get("timing_sense", ""),
                       timing.attributes.get("when", ""))
                if key in entry["arcs"]:
                    raise LibertyError(f"{path}:{timing.line}: pin {name} has two arcs {kind} from {key[0]}")
                known = ARC_TABLES[kind]
                tables = {}
                for table in timing.groups:
                    where = f"{table.name} of the {kind} arc of {name}"
                    if table.name not in known:
                        raise LibertyError(f"{path}:{table.line}: {where} is a table this comparison does not know")
                    if table.name in tables:
                        raise LibertyError(f"{path}:{table.line}: {where} is given twice")
                    axes, values = read_table(table, templates, path, where)
                    tables[table.name] = (axes, [[value * scale for value in row] for row in values])
                if not tables:
                    raise LibertyError(f"{path}:{timing.line}: the {kind} arc of {name} holds no table")
                entry["arcs"][key] = tables
            pins[name] = entry
    if not pins:
        raise LibertyError(f"{path}: cell {DESIGN} has no pins")
    return {"pins": pins, "time_unit": unit, "load_unit": tuple(load_unit), "voltage": library.attributes.get("nom_voltage")}


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_order(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return (port_group(pin), int(match.group(1)) if match else -1)


def same_axes(old, new):
    if len(old) != len(new):
        return False
    for (old_variable, old_axis), (new_variable, new_axis) in zip(old, new):
        if old_variable != new_variable or len(old_axis) != len(new_axis):
            return False
        if any(abs(a - b) > INDEX_TOLERANCE * max(1.0, abs(a)) for a, b in zip(old_axis, new_axis)):
            return False
    return True


def axes_text(axes):
    return "; ".join(f"{variable or 'index'} {', '.join(f'{value:g}' for value in axis)}" for variable, axis in axes) or "scalar"


def interpolate(axis, values, point):
    """Linear look-up of a one-axis table at a point inside its axis."""
    for low in range(len(axis) - 1):
        x0, x1 = axis[low], axis[low + 1]
        if x0 - INDEX_TOLERANCE <= point <= x1 + INDEX_TOLERANCE:
            return values[low] + (values[low + 1] - values[low]) * (point - x0) / (x1 - x0)
    raise ValueError(f"{point} is outside the axis {axis}")


def common_points(old_axes, old_values, new_axes, new_values, load_unit):
    """Both one-axis tables looked up at every index point of either that lies inside both axes.

    The writer takes each output table's load axis from the port's driving
    cell, so a port driven by another cell in the new layout has another
    axis. Its tables are then compared at the same loads, and no table is
    extended past its ends.
    """
    if len(old_axes) != 1 or len(new_axes) != 1 or old_axes[0][0] != new_axes[0][0]:
        return []
    old_axis, new_axis = old_axes[0][1], new_axes[0][1]
    if len(old_axis) < 2 or len(new_axis) < 2:
        return []
    low, high = max(old_axis[0], new_axis[0]), min(old_axis[-1], new_axis[-1])
    points = sorted({round(value, 9) for value in old_axis + new_axis if low - INDEX_TOLERANCE <= value <= high + INDEX_TOLERANCE})
    unit = axis_unit(old_axes[0][0], load_unit)
    return [(f"{point:g} {unit} (axes differ)".replace("  ", " "),
             interpolate(old_axis, old_values[0], point), interpolate(new_axis, new_values[0], point))
            for point in points]


def axis_unit(variable, load_unit):
    if "capacitance" in variable:
        return load_unit[1] if load_unit[0] == "1" else f"x {load_unit[0]} {load_unit[1]}"
    return "ps" if "transition" in variable else ""


def point_name(axes, position, load_unit):
    """The index values of one table value, such as '1.44 fF'."""
    if not axes:
        return "scalar"
    return ", ".join(f"{axis[index]:g} {axis_unit(variable, load_unit)}".strip()
                     for (variable, axis), index in zip(axes, position))


def compare_corner(corner, old, new, old_path, new_path, threshold):
    """Rows of the largest change by port group and kind of arc, and the count of values over the threshold."""
    problems = []
    if [value.lower() for value in old["load_unit"]] != [value.lower() for value in new["load_unit"]]:
        problems.append(f"load units differ: {old['load_unit']} in {old_path}, {new['load_unit']} in {new_path}")
    old_pins, new_pins = old["pins"], new["pins"]
    for pin in sorted(set(old_pins) - set(new_pins), key=bit_order):
        problems.append(f"pin {pin} is in {old_path} and not in {new_path}")
    for pin in sorted(set(new_pins) - set(old_pins), key=bit_order):
        problems.append(f"pin {pin} is in {new_path} and not in {old_path}")
    groups = {}
    for pin in sorted(set(old_pins) & set(new_pins), key=bit_order):
        before, after = old_pins[pin], new_pins[pin]
        group = groups.setdefault(port_group(pin), {"bits": 0, "direction": set(), "kinds": {}, "capacitance": None})
        group["bits"] += 1
        group["direction"].add(before["direction"])
        if before["direction"] != after["direction"]:
            problems.append(f"pin {pin} is {before['direction']} in {old_path} and {after['direction']} in {new_path}")
            continue
        if "capacitance" in before and "capacitance" in after:
            change = after["capacitance"] - before["capacitance"]
            if group["capacitance"] is None or abs(change) > abs(group["capacitance"][0]):
                group["capacitance"] = (change, pin, before["capacitance"], after["capacitance"])
        for key in sorted(set(before["arcs"]) ^ set(after["arcs"])):
            side = new_path if key in before["arcs"] else old_path
            problems.append(f"pin {pin} has no {key[1]} arc from {key[0]} in {side}")
        for key in sorted(set(before["arcs"]) & set(after["arcs"])):
            old_tables, new_tables = before["arcs"][key], after["arcs"][key]
            for name in sorted(set(old_tables) ^ set(new_tables)):
                side = new_path if name in old_tables else old_path
                problems.append(f"pin {pin} has no {name} table in its {key[1]} arc in {side}")
            for name in sorted(set(old_tables) & set(new_tables)):
                (old_axes, old_values), (new_axes, new_values) = old_tables[name], new_tables[name]
                kind = ARC_TABLES[key[1]][name]
                entry = group["kinds"].setdefault(kind, {"values": 0, "over": 0, "largest": None, "axes_changed": []})
                if same_axes(old_axes, new_axes):
                    pairs = []
                    for row_index, (old_row, new_row) in enumerate(zip(old_values, new_values)):
                        for column, (a, b) in enumerate(zip(old_row, new_row)):
                            position = (row_index, column) if len(old_axes) == 2 else (column,)
                            pairs.append((point_name(old_axes, position, old["load_unit"]), a, b))
                else:
                    pairs = common_points(old_axes, old_values, new_axes, new_values, old["load_unit"])
                    if not pairs:
                        problems.append(f"pin {pin}: the {name} table of its {key[1]} arc has index axes in the two models "
                                        f"that share no range ({axes_text(old_axes)} against {axes_text(new_axes)})")
                        continue
                    if pin not in entry["axes_changed"]:
                        entry["axes_changed"].append(pin)
                for point, a, b in pairs:
                    change = b - a
                    entry["values"] += 1
                    if abs(change) > threshold:
                        entry["over"] += 1
                    if entry["largest"] is None or abs(change) > abs(entry["largest"]["change"]):
                        entry["largest"] = {"change": change, "pin": pin, "table": name, "arc": key,
                                            "point": point, "old": a, "new": b}
    return groups, problems


def new_load_unit(models, corner):
    return models[(corner, "new")][0]["load_unit"]


def cell_text(entry):
    if not entry:
        return "-"
    largest = entry["largest"]
    return f"{largest['change']:+.2f} {largest['pin']}"


def main():
    parser = argparse.ArgumentParser(description="compare the timing models of two views folders by port group")
    parser.add_argument("--old", required=True, help="views folder of the earlier release")
    parser.add_argument("--new", required=True, help="views folder of the new layout")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--model", choices=MODELS, default="late",
                        help="early or late models; a folder of release 1.3 or earlier holds the late one alone")
    parser.add_argument("--threshold", type=float, default=0.5, help="count table values that change by more than this, ps")
    parser.add_argument("--table", help="TSV of every port group, kind of arc and corner to write")
    arguments = parser.parse_args()

    # read every model first, so that a missing or unreadable one fails before any table
    models = {}
    failed = False
    for corner in arguments.corners:
        for label, folder in (("old", arguments.old), ("new", arguments.new)):
            path = model_path(folder, corner, arguments.model)
            if path is None:
                names = " or ".join(model_names(corner, arguments.model))
                print(f"compare_liberty: FAIL {corner}: the {label} views folder {folder} has no {names}")
                failed = True
                continue
            try:
                model = read_model(path)
            except (OSError, LibertyError) as error:
                print(f"compare_liberty: FAIL {error}")
                failed = True
                continue
            arcs = sum(len(pin["arcs"]) for pin in model["pins"].values())
            print(f"compare_liberty: {corner} {label}: read {path}, {len(model['pins'])} pins, {arcs} arcs, "
                  f"time unit {model['time_unit']}")
            models[(corner, label)] = (model, path)
    if failed:
        return 1

    # compare each corner, and fail on anything that the two models do not share
    results = {}
    for corner in arguments.corners:
        (old, old_path), (new, new_path) = models[(corner, "old")], models[(corner, "new")]
        groups, problems = compare_corner(corner, old, new, old_path, new_path, arguments.threshold)
        for problem in problems[:20]:
            print(f"compare_liberty: FAIL {corner}: {problem}")
        if len(problems) > 20:
            print(f"compare_liberty: FAIL {corner}: and {len(problems) - 20} more")
        if problems:
            failed = True
        results[corner] = groups
    if failed:
        return 1

    # print the table of each corner: the largest change of each kind, new minus old, in ps
    lines = ["corner\tgroup\tdirection\tbits\tkind\tvalues\tover_threshold\tchange_ps\tpin\tarc\ttable\tindex\told_ps\tnew_ps"
             "\taxes_changed"]
    for corner in arguments.corners:
        groups = results[corner]
        print(f"compare_liberty: {corner}: largest change of a table value, new minus old, ps, "
              f"{arguments.old} to {arguments.new}")
        print(f"compare_liberty: {corner}: {'group':<16} {'bits':>4} " + " ".join(f"{kind:<22}" for kind in KINDS))
        worst = None
        over = 0
        changed = set()
        for name, group in sorted(groups.items(), key=lambda item: (sorted(item[1]["direction"]), item[0])):
            kinds = group["kinds"]
            print(f"compare_liberty: {corner}: {name:<16} {group['bits']:>4} "
                  + " ".join(f"{cell_text(kinds.get(kind)):<22}" for kind in KINDS))
            direction = "/".join(sorted(group["direction"]))
            if not kinds:
                lines.append(f"{corner}\t{name}\t{direction}\t{group['bits']}\tnone\t0\t0" + "\t" * 8)
            for kind in KINDS:
                entry = kinds.get(kind)
                if not entry:
                    continue
                largest = entry["largest"]
                over += entry["over"]
                if worst is None or abs(largest["change"]) > abs(worst["change"]):
                    worst = largest
                arc = largest["arc"][1] + (f" from {largest['arc'][0]}" if largest["arc"][0] else "")
                lines.append(f"{corner}\t{name}\t{direction}\t{group['bits']}\t{kind}\t{entry['values']}\t{entry['over']}\t"
                             f"{largest['change']:+.3f}\t{largest['pin']}\t{arc}\t{largest['table']}\t{largest['point']}\t"
                             f"{largest['old']:.3f}\t{largest['new']:.3f}\t{len(entry['axes_changed'])}")
                changed.update(entry["axes_changed"])
        if worst:
            print(f"compare_liberty: {corner}: largest change {worst['change']:+.2f} ps on {worst['pin']} "
                  f"({worst['table']} at {worst['point']}, {worst['old']:.2f} to {worst['new']:.2f} ps), "
                  f"{over} table values changed by more than {arguments.threshold:g} ps")
        else:
            print(f"compare_liberty: {corner}: no table values compared")
        capacitance = [group["capacitance"] for group in groups.values() if group["capacitance"]]
        if capacitance:
            change, pin, before, after = max(capacitance, key=lambda item: abs(item[0]))
            print(f"compare_liberty: {corner}: largest change of a pin capacitance {change:+.4f} on {pin} "
                  f"({before:.4f} to {after:.4f}, load unit {' '.join(new_load_unit(models, corner))})")
        if changed:
            names = sorted(changed, key=bit_order)
            print(f"compare_liberty: {corner}: {len(names)} outputs have another load axis in the new model, so another "
                  f"driving cell, and were compared at the loads inside both axes: {' '.join(names)}")
    if arguments.table:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"compare_liberty: wrote {arguments.table}, {len(lines) - 1} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
