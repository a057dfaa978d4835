#!/usr/bin/env python3
"""Hand-off views against the routed layout."""

import argparse
import os
import re
import sys

# A model figure may differ from flat timing by this much
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

# Each corner has an early and a late model
MODELS = ("early", "late")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, item, ok, message, quiet=False):
        if ok:
            self.passed += 1
            if not quiet:
                print(f"views_check: PASS {item}: {message}")
        else:
            self.failed += 1
            print(f"views_check: FAIL {item}: {message}")

    def note(self, message):
        print(f"views_check: {message}")


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE\s+(\S+)\s*;", body)
        rects = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                rects.append((layer, *(round(float(value) * 1000) for value in found.groups())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": sorted(rects)}
    return {
        "macro": macro.group(1) if macro else None,
        "size": tuple(round(float(value) * 1000) for value in size.groups()) if size else None,
        "pins": pins,
    }


def read_def(path):
    die = None
    pins = {}
    straps = {}
    with open(path) as handle:
        section = None
        pin = None
        net = None
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("SPECIALNETS"):
                section = "special"
                continue
            if line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                section = None
                if line.startswith("END SPECIALNETS"):
                    break
                continue
            if section == "pins":
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", line)
                if found:
                    pin = found.group(1)
                    use = re.search(r"USE\s+(\S+)", found.group(2))
                    pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": [], "place": None}
                found = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found and pin:
                    pins[pin]["shapes"].append((found.group(1), *(int(value) for value in found.groups()[1:])))
                found = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found and pin:
                    pins[pin]["place"] = (int(found.group(1)), int(found.group(2)), found.group(3))
            elif section == "special":
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    net = found.group(1)
                found = re.search(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if found and net:
                    width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    width = int(width)
                    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                    if x0 == x1:
                        rect = ("M9", x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1))
                    else:
                        rect = ("M9", min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2)
                    straps.setdefault(net, []).append(rect)
    # Pin shapes in the die's coordinates
    for name, pin in pins.items():
        x, y, orient = pin["place"] or (0, 0, "N")
        if orient != "N":
            raise SystemExit(f"views_check: FAIL pin {name} is placed {orient}, which this check does not turn")
        pin["rects"] = sorted((layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["shapes"])
    return die, pins, {net: sorted(rects) for net, rects in straps.items()}


def read_pin_order(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def read_liberty(path):
    """Per pin: capacitance, setup and hold (worst of rise and fall) and clock-to-output tables; the voltage and library name."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{(.*?)^\s{4}\}', text, re.M | re.S):
        name, body = match.groups()
        entry = {}
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;", body, re.M)
        if capacitance:
            entry["capacitance"] = float(capacitance.group(1))
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"?(\w+)', group)
            if not kind or not related or related.group(1) != "clk":
                continue
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [float(value) for value in re.findall(r'_constraint\(scalar\)\s*\{\s*values\("([^"]+)"\)', group)]
                entry[kind.split("_")[0]] = max(values)
            elif kind == "rising_edge":
                tables = []
                for table in re.finditer(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', group):
                    index = [float(value) for value in table.group(1).split(",")]
                    values = [float(value) for value in table.group(2).split(",")]
                    tables.append((index, values))
                entry["delay"] = tables
        pins[name] = entry
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    library = re.match(r"\s*library\s*\(\s*\"?([^\s\")]+)", text)
    return pins, float(voltage.group(1)) if voltage else None, library.group(1) if library else None


def interpolate(index, values, load):
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= load)
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (load - x0) / (x1 - x0)


def read_flat(path):
    figures = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("pin\t"):
            continue
        pin, figure, derate, value = line.rstrip("\n").split("\t")
        if value != "-":
            figures[(pin, figure, derate)] = float(value)
    return figures


def read_table(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if not line.startswith("#")]
    return [dict(zip(rows[0], row)) for row in rows[1:]]


def microns(value):
    return f"{value / 1000:.3f}"


def check_abstract(report, arguments):
    lef = read_lef(os.path.join(arguments.views, f"{arguments.design}.lef"))
    die, def_pins, straps = read_def(arguments.def_file)
    order = read_pin_order(arguments.pin_order)

    report.expect("lef_macro", lef["macro"] == arguments.design, f"MACRO {lef['macro']}")
    report.expect("lef_size", lef["size"] == die,
                  f"SIZE {microns(lef['size'][0])} x {microns(lef['size'][1])} um, DEF die "
                  f"{microns(die[0])} x {microns(die[1])} um")

    # Pins: same names, kinds and shapes as the DEF
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    report.expect("lef_pin_names", not missing and not extra,
                  f"{len(lef['pins'])} pins in the abstract, {len(def_pins)} in the DEF, "
                  f"missing {missing[:3]}, extra {extra[:3]}")
    moved = [name for name in set(def_pins) & set(lef["pins"])
             if def_pins[name]["rects"] != lef["pins"][name]["rects"] or def_pins[name]["use"] != lef["pins"][name]["use"]]
    report.expect("lef_pin_shapes", not moved,
                  f"{len(set(def_pins) & set(lef['pins'])) - len(moved)} pins with the DEF's layer, shape and use {sorted(moved)[:3]}")

    # Signal pins: south edge, in the order of the pin-order file
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_south = sorted(name for name, pin in signals.items() if min(rect[2] for rect in pin["rects"]) != 0)
    report.expect("lef_pins_south", not off_south,
                  f"{len(signals) - len(off_south)} of {len(signals)} signal pins on the south edge {off_south[:3]}")
    placed = [name for name, pin in sorted(signals.items(), key=lambda item: item[1]["rects"][0][1] + item[1]["rects"][0][3])]
    first = next((index for index, (left, right) in enumerate(zip(placed, order)) if left != right), None)
    if first is None and len(placed) != len(order):
        first = min(len(placed), len(order))
    report.expect("lef_pin_order", first is None,
                  f"{len(placed)} signal pins west to east as {arguments.pin_order} lists them" if first is None else
                  f"position {first + 1} holds {placed[first] if first < len(placed) else 'nothing'}, "
                  f"the order file {order[first] if first < len(order) else 'nothing'}")
    layers = sorted({rect[0] for pin in signals.values() for rect in pin["rects"]})
    report.note(f"signal pins on {', '.join(layers)}, {len(order)} in the order file")

    # Supply pins: the M9 straps of the DEF, which must repeat at the die
    # width so that one SoC grid meets abutted blocks
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        rects = pin["rects"] if pin else []
        report.expect(f"lef_supply_{net}", pin is not None and pin["use"] == use and rects == straps.get(net),
                      f"{len(rects)} M9 straps in the abstract, {len(straps.get(net, []))} in the DEF's special wiring")
        centres = sorted((rect[1] + rect[3]) / 2 for rect in rects)
        pitches = sorted({round(right - left) for left, right in zip(centres, centres[1:])})
        widths = sorted({rect[3] - rect[1] for rect in rects})
        repeats = (len(pitches) == 1 and len(centres) * pitches[0] == die[0]
                   and centres[0] + die[0] - centres[-1] == pitches[0])
        report.expect(f"supply_{net}_repeats", repeats,
                      f"{net} straps on M9: {len(rects)}, width {'/'.join(microns(width) for width in widths)} um, "
                      f"pitch {'/'.join(microns(pitch) for pitch in pitches)} um, first centre "
                      f"{microns(centres[0]) if centres else '-'} um from the west edge, against a die "
                      f"{microns(die[0])} um wide")


def clock_to_output(tables, figure, load):
    """The later of rise and fall for the late figure, the earlier for the early one."""
    pick = min if figure == "early" else max
    return pick(interpolate(index, values, load) for index, values in tables)


def model_figure(entry, figure, load):
    """A model's figure for one flat timing figure, and the pin's own capacitance for an output."""
    if figure in ("setup", "hold"):
        return entry.get(figure), None, None
    tables = entry.get("delay", [])
    if not tables:
        return None, None, None
    return clock_to_output(tables, figure, load), entry.get("capacitance"), tables


def check_timing(report, arguments):
    flats = dict(zip(arguments.corners, arguments.flat))
    sdc = open(os.path.join(arguments.views, f"{arguments.design}_func.sdc")).read()
    load = re.search(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", sdc, re.M)
    if not load:
        report.expect("load", False, "the functional view sets no output load")
        return [], []
    load = float(load.group(1))
    rows = []
    summary = []
    for corner in arguments.corners:
        flat = read_flat(flats[corner])
        listed = {pin for pin, figure, derate in flat if derate == "ocv"}
        for kind in MODELS:
            name = f"{arguments.design}_{corner}_{kind}"
            path = os.path.join(arguments.views, name + ".lib")
            if not os.path.isfile(path):
                report.expect(f"model/{corner}/{kind}", False, f"{path} is missing")
                continue
            model, voltage, library = read_liberty(path)
            report.note(f"{os.path.basename(path)}: library {library}, nominal {voltage} V, flat timing from {flats[corner]}")
            report.expect(f"model/{corner}/{kind}/library", library == name, f"{os.path.basename(path)} names its library {library}")

            # Every figure of flat timing against the model, and every arc
            # of the model against a timed path. Setup and hold are the
            # same in both models, the clock-to-output is the early or the
            # late one.
            wanted = {"setup": "setup", "hold": "hold", kind: "clock_to_output"}
            keys = {(pin, figure) for pin, figure, derate in flat if derate == "none" and figure in wanted}
            keys |= {(pin, figure) for pin, entry in model.items() for figure in wanted
                     if model_figure(entry, figure, load)[0] is not None}
            worst = {}
            arcs = {}
            for pin, figure in sorted(keys):
                item = f"model/{corner}/{kind}/{pin}/{wanted[figure]}"
                measured = flat.get((pin, figure, "none"))
                value, own, tables = model_figure(model.get(pin, {}), figure, load)
                if measured is None and value is None:
                    continue
                if measured is None:
                    report.expect(item, False, f"{os.path.basename(path)} gives {value:.1f} ps where flat timing finds no path")
                    continue
                if value is None or (tables and own is None):
                    report.expect(item, False, f"{os.path.basename(path)} has no {wanted[figure]} figure or no capacitance "
                                               f"for {pin}, flat {measured:.1f} ps")
                    continue
                limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(measured))
                difference = value - measured
                message = f"model {value:.1f} ps"
                # Some tools add an output pin's capacitance to the load on it and
                # some do not, so the model must hold either way
                if tables:
                    counted = clock_to_output(tables, figure, load + own)
                    message += f" at {load:g} fF and {counted:.1f} ps with the pin's own {own:.2f} fF added"
                    if abs(counted - measured) > abs(difference):
                        value, difference = counted, counted - measured
                report.expect(item, abs(difference) <= limit,
                              f"{message}, flat {measured:.1f} ps, difference {difference:+.1f} within {limit:.1f}",
                              quiet=pin not in listed)
                arcs[wanted[figure]] = arcs.get(wanted[figure], 0) + 1
                if wanted[figure] not in worst or abs(difference) > abs(worst[wanted[figure]][1]):
                    worst[wanted[figure]] = (pin, difference)
                if pin in listed:
                    rows.append((corner, kind, pin, wanted[figure], value, measured, difference,
                                 flat.get((pin, figure, "ocv"))))
            for figure, (pin, difference) in sorted(worst.items()):
                summary.append((corner, kind, figure, arcs[figure], pin, difference))
    return rows, summary


def check_constraints(report, arguments):
    rows = []
    for path in arguments.sdc_checks:
        for row in read_table(path):
            mode = row["mode"]
            view = os.path.join(arguments.views, f"{arguments.design}_{mode}.sdc")
            text = open(view).read()
            named = [line for line in text.splitlines()
                     if not line.lstrip().startswith("#") and re.search(r"\bsource\b|/opt/|at_mean_arrival|\[file\b", line)]
            report.expect(f"sdc_{mode}_self_contained", not named,
                          f"{os.path.basename(view)} names no file or helper {named[:1]}")
            log = os.path.splitext(path)[0] + ".log"
            warnings = [line.strip() for line in open(log)
                        if re.search(r"WARNING|ERROR", line) and not re.search(r"STA-1212", line)] \
                if os.path.isfile(log) else ["no log " + log]
            # The shift view leaves scan_en free, because the kit's clock gates
            # pass no rising edge in OpenSTA while their test enable is held at
            # 1. An unconstrained endpoint fails in either mode.
            unconstrained = int(row["unconstrained"])
            report.expect(f"sdc_{mode}_read_back", not warnings and unconstrained == 0,
                          f"read back at SS: setup slack {float(row['setup_ps']):.1f} ps, hold slack "
                          f"{float(row['hold_ps']):.1f} ps, {len(warnings)} warnings {warnings[:2]}, "
                          f"{row['unconstrained']} unconstrained endpoints")
            rows.append((mode, float(row["setup_ps"]), float(row["hold_ps"])))
    return rows


def check_manifest(report, arguments):
    path = os.path.join(arguments.views, "manifest.txt")
    text = open(path).read() if os.path.isfile(path) else ""
    run = re.search(r"^run\s+(.+)$", text, re.M)
    commit = re.search(r"^layout\s+commit\s+(\S+)$", text, re.M)
    parasitics = re.search(r"^parasitics\s+(.+)$", text, re.M)
    report.expect("manifest", bool(run and commit and parasitics) and run.group(1) == arguments.run
                  and commit.group(1) == arguments.commit,
                  f"{path}: {run.group(1) if run else 'no run'}, commit {commit.group(1) if commit else 'none'}, "
                  f"parasitics {parasitics.group(1) if parasitics else 'not stated'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", default="jaluit_sre")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--flat", nargs="+", required=True, help="flat timing table of each corner, in order")
    parser.add_argument("--sdc-checks", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()
    if len(arguments.flat) != len(arguments.corners):
        raise SystemExit("views_check: FAIL one flat timing table is needed for each corner")

    report = Report()
    report.note(f"views in {arguments.views} against {arguments.def_file} ({arguments.run}, {arguments.commit})")
    check_manifest(report, arguments)
    check_abstract(report, arguments)
    timing, summary = check_timing(report, arguments)
    constraints = check_constraints(report, arguments)

    print()
    print(f"Timing models against flat timing, {arguments.run} at {arguments.commit}, "
          f"tolerance {TOLERANCE_PS:.0f} ps or {TOLERANCE_SHARE:.0%}; every port arc, largest difference by figure; ps")
    print(f"{'corner':<7}{'model':<7}{'figure':<17}{'arcs':>6}{'largest diff':>14}  pin")
    for corner, kind, figure, count, pin, difference in summary:
        print(f"{corner:<7}{kind:<7}{figure:<17}{count:>6}{difference:>+14.1f}  {pin}")
    print()
    print("Ports of the table; ps")
    print(f"{'corner':<7}{'model':<7}{'pin':<14}{'figure':<17}{'model':>9}{'flat':>9}{'diff':>7}{'flat+OCV':>10}")
    for corner, kind, pin, figure, value, measured, difference, with_ocv in timing:
        print(f"{corner:<7}{kind:<7}{pin:<14}{figure:<17}{value:>9.1f}{measured:>9.1f}{difference:>+7.1f}"
              f"{with_ocv if with_ocv is not None else float('nan'):>10.1f}")
    if constraints:
        print()
        print("Constraints views read back at SS on the extracted block; ps")
        for mode, setup, hold in constraints:
            print(f"{mode:<7}setup slack {setup:>7.1f}   hold slack {hold:>6.1f}")
    print()
    print(f"views_check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
