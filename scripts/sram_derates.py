#!/usr/bin/env python3
"""SRAM corner scales from the kit's cells"""

import argparse
import glob
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_liberty import LibertyError, TIME_UNITS, parse_liberty, read_table  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MARGIN = 0.10
MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
SCALES = ("late", "early", "setup", "hold")

# Stand-ins for the periphery of an SRAM: the registered read path, the
# decoder, the read data driver and the input latches' checks. Each is
# taken at a point of the tables' own grid, so that no figure rests on
# interpolation: 20 ps input slew, 2.88 fF (about four gate inputs) inside
# the macro and 5.76 fF on the read data driver.
SLEW_PS = 20.0
FIGURES = (
    # name, role, library group, cell, pin, related pin, timing type, tables, load fF
    ("clock_to_output", "delay", "SEQ", "DFFHQNx1", "QN", "CLK", "rising_edge", ("cell_rise", "cell_fall"), 2.88),
    ("decoder_nand", "delay", "SIMPLE", "NAND2xp5", "Y", "A", "combinational", ("cell_rise", "cell_fall"), 2.88),
    ("decoder_inverter", "delay", "INVBUF", "INVx1", "Y", "A", "combinational", ("cell_rise", "cell_fall"), 2.88),
    ("output_driver", "delay", "INVBUF", "BUFx2", "Y", "A", "combinational", ("cell_rise", "cell_fall"), 5.76),
    ("setup", "check", "SEQ", "DFFHQNx1", "D", "CLK", "setup_rising", ("rise_constraint", "fall_constraint"), None),
    ("hold", "check", "SEQ", "DFFHQNx1", "D", "CLK", "hold_rising", ("rise_constraint", "fall_constraint"), None),
)


def round_up(value):
    return math.ceil(value * 100 - 1e-9) / 100


def round_down(value):
    return math.floor(value * 100 + 1e-9) / 100


def fail(message):
    print(f"sram_derates: FAIL {message}")
    sys.exit(1)


def library_file(directory, group, vt, corner):
    pattern = os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*")
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        fail(f"{len(found)} libraries match {pattern}, not one")
    return found[0]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    """Position after the brace that closes the group opened at start."""
    depth = 0
    quoted = False
    for position in range(start, len(text)):
        character = text[position]
        if character == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise LibertyError("a cell group is not closed")


def read_cell(path, text, cell):
    """The library group of a file cut down to its header and one cell."""
    first = re.search(r"\n\s*cell\s*\(", text)
    match = re.search(r"\n\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
    if not first or not match:
        fail(f"{path} has no cell {cell}")
    body = text[match.start():group_end(text, match.end() - 1)]

    # Close simple attributes that the kit leaves without a semicolon, such
    # as the cells' area
    body = re.sub(r"(?m)^(\s*\w+\s*:\s*[^;{}\n\\]*[^;{}\s\\])\s*$", r"\1;", body)
    library = parse_liberty(path, text[:first.start()] + body + "\n}\n")
    cells = [group for group in library.children("cell") if group.arguments == [cell]]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells {cell}")
    return library, cells[0]


def look_up(axes, values, point, where):
    """Bilinear look-up inside the table's axes."""
    spans = []
    for variable, axis in axes:
        if variable not in point:
            fail(f"{where} has an axis {variable or 'without a name'}")
        value = point[variable]
        for low in range(len(axis) - 1):
            if axis[low] <= value <= axis[low + 1]:
                spans.append((low, (value - axis[low]) / (axis[low + 1] - axis[low])))
                break
        else:
            fail(f"{where}: {value} lies outside its {variable} axis {axis}")
    if len(spans) == 1:
        (low, weight), = spans
        row = values[0]
        return row[low] + (row[low + 1] - row[low]) * weight
    if len(spans) != 2:
        fail(f"{where} has {len(spans)} axes")
    (i, u), (j, v) = spans
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def figure_values(path, text, figure):
    name, role, _, cell_base, pin_name, related, kind, tables, load = figure
    suffix = "_ASAP7_75t_" + {"LVT": "L", "SLVT": "SL", "RVT": "R", "SRAM": "SRAM"}[vt_of(path)]
    cell_name = cell_base + suffix
    library, cell = read_cell(path, text, cell_name)
    unit = library.attributes.get("time_unit", "")
    if unit not in TIME_UNITS:
        fail(f"{path} has the time unit '{unit}'")
    templates = {group.arguments[0]: group.attributes for group in library.children("lu_table_template")}
    pins = [pin for pin in cell.children("pin") if pin.arguments == [pin_name]]
    if len(pins) != 1:
        fail(f"{path}: {cell_name} has {len(pins)} pins {pin_name}")
    arcs = [timing for timing in pins[0].children("timing")
            if timing.attributes.get("related_pin") == related
            and timing.attributes.get("timing_type", "combinational") == kind]
    if len(arcs) != 1:
        fail(f"{path}: {cell_name} has {len(arcs)} {kind} arcs from {related} to {pin_name}, not one")
    point = {"input_net_transition": SLEW_PS, "related_pin_transition": SLEW_PS,
             "constrained_pin_transition": SLEW_PS, "total_output_net_capacitance": load}
    found = {}
    for table_name in tables:
        groups = [group for group in arcs[0].groups if group.name == table_name]
        where = f"{path}: {table_name} of {cell_name} {related} to {pin_name}"
        if len(groups) != 1:
            fail(f"{where} is given {len(groups)} times")
        axes, values = read_table(groups[0], templates, path, where)
        found[table_name] = look_up(axes, values, point, where) * TIME_UNITS[unit]
    return cell_name, found


def vt_of(path):
    match = re.search(r"_(LVT|SLVT|RVT|SRAM)_(SS|TT|FF)_", os.path.basename(path))
    if not match:
        fail(f"{path} names no Vt and corner")
    return match.group(1)


def sram_figures(directory, master):
    """The read delay and the setup and hold requirements of an SRAM's typical view, in ps."""
    path = os.path.join(directory, f"{master}.lib")
    if not os.path.isfile(path):
        fail(f"no SRAM library {path}")
    library = parse_liberty(path)
    unit = TIME_UNITS.get(library.attributes.get("time_unit", ""))
    if unit is None:
        fail(f"{path} has the time unit '{library.attributes.get('time_unit')}'")
    templates = {group.arguments[0]: group.attributes for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.arguments == [master]]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells {master}")
    found = {"rising_edge": [], "setup_rising": [], "hold_rising": []}
    for pin in cells[0].children("pin") + cells[0].children("bus"):
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind not in found:
                continue
            for table in timing.groups:
                if table.name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    _, values = read_table(table, templates, path, f"{table.name} of {pin.arguments[0]}")
                    found[kind] += [value * unit for row in values for value in row]
    for kind, values in found.items():
        if not values:
            fail(f"{path}: {master} has no {kind} arc")
    return {kind: (min(values), max(values)) for kind, values in found.items()}


def main():
    parser = argparse.ArgumentParser(description="SRAM corner scales from the kit's standard-cell Liberty")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--vt", default="LVT", help="the Vt of the block's registers")
    parser.add_argument("--sdc", action="store_true", help="print the constraints' table alone")
    arguments = parser.parse_args()
    if not os.path.isdir(arguments.lib_dir):
        fail(f"no library folder {arguments.lib_dir}")

    # Read each figure at each corner
    values = {}
    cells = {}
    for figure in FIGURES:
        for corner in CORNERS:
            path = library_file(arguments.lib_dir, figure[2], arguments.vt, corner)
            try:
                cell_name, tables = figure_values(path, read_text(path), figure)
            except LibertyError as error:
                fail(str(error))
            cells[figure[0]] = (cell_name, os.path.basename(path).replace(f"_{corner}_", "_<corner>_"))
            values[(figure[0], corner)] = tables

    # Ratio of each figure to TT, rise and fall averaged
    ratios = {}
    for figure in FIGURES:
        typical = sum(values[(figure[0], "TT")].values()) / len(figure[7])
        if typical <= 0:
            fail(f"{figure[0]} is {typical:.2f} ps at TT, so it gives no ratio")
        for corner in CORNERS:
            ratios[(figure[0], corner)] = sum(values[(figure[0], corner)].values()) / len(figure[7]) / typical

    # Scales: the delays take the widest ratio of the delay stand-ins each
    # way. A check is a difference of the macro's inner delays and its
    # latch's own check, so it takes the larger of the slowest delay ratio
    # and the flip-flop's ratio for that check, and never shrinks.
    delays = [figure[0] for figure in FIGURES if figure[1] == "delay"]
    scales = {}
    for corner in CORNERS:
        slowest = max(ratios[(name, corner)] for name in delays)
        fastest = min(ratios[(name, corner)] for name in delays)
        scales[corner] = {
            "late": round_up(max(1 + MARGIN, slowest * (1 + MARGIN))),
            "early": round_down(min(1 - MARGIN, fastest * (1 - MARGIN))),
            "setup": round_up(max(1 + MARGIN, max(slowest, ratios[("setup", corner)]) * (1 + MARGIN))),
            "hold": round_up(max(1 + MARGIN, max(slowest, ratios[("hold", corner)]) * (1 + MARGIN))),
        }

    sram = {master: sram_figures(arguments.lib_dir, master) for master in MASTERS}
    table = [f"  {corner} {{{' '.join(f'{scales[corner][key]:.2f}' for key in SCALES)}}}" for corner in CORNERS]
    if arguments.sdc:
        print("\n".join(table))
        return 0

    print(f"Stand-ins from {arguments.lib_dir}, {arguments.vt}, at {SLEW_PS:g} ps input slew")
    print(f"{'figure':18} {'cell and arc':44} {'load':>7} " + " ".join(f"{corner + ' ps':>8} {'ratio':>6}" for corner in CORNERS))
    for figure in FIGURES:
        name, role, _, _, pin, related, kind, tables, load = figure
        cell_name, library = cells[name]
        arc = f"{cell_name} {related}->{pin} {kind}"
        load_text = f"{load:g} fF" if load else "-"
        row = " ".join(f"{sum(values[(name, corner)].values()) / len(tables):8.2f} {ratios[(name, corner)]:6.3f}" for corner in CORNERS)
        print(f"{name:18} {arc:44} {load_text:>7} {row}")
    print("Libraries: " + ", ".join(sorted({library for _, library in cells.values()})))
    print()
    for master in MASTERS:
        print(f"{master}: read {sram[master]['rising_edge'][1]:.1f} ps, setup {sram[master]['setup_rising'][1]:.1f} ps, "
              f"hold {sram[master]['hold_rising'][1]:.1f} ps (typical view)")
    read = max(figures["rising_edge"][1] for figures in sram.values())
    setup = max(figures["setup_rising"][1] for figures in sram.values())
    hold = max(figures["hold_rising"][1] for figures in sram.values())
    print()
    print(f"{'corner':6} " + " ".join(f"{key:>6}" for key in SCALES) + "   read ps  setup ps  hold ps")
    for corner in CORNERS:
        scale = scales[corner]
        print(f"{corner:6} " + " ".join(f"{scale[key]:6.2f}" for key in SCALES)
              + f"   {read * scale['early']:5.1f}-{read * scale['late']:5.1f} {setup * scale['setup']:7.1f} {hold * scale['hold']:8.1f}")
    print()
    print(f"sram_scales in constraints/common.sdc ({' '.join(SCALES)}):")
    print("\n".join(table))
    return 0


if __name__ == "__main__":
    sys.exit(main())
