#!/usr/bin/env python3
"""Static IR drop by region"""

import argparse
import csv
import os
import re
import sys


def read_columns(path):
    columns = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(shared|lane)\d+\t([\d.]+)\t([\d.]+)\t", line)
            if match:
                columns.append((float(match.group(2)), float(match.group(3))))
    if not columns:
        raise ValueError(f"no slot column in {path}")
    return min(low for low, high in columns), max(high for low, high in columns)


def read_macros(def_path, lef_dir):
    sizes = {}
    boxes = []
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*- (\S+) (fake\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                with open(os.path.join(lef_dir, master + ".lef")) as lef:
                    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
                if not found:
                    raise ValueError(f"no SIZE in {master}.lef")
                sizes[master] = (float(found.group(1)), float(found.group(2)))
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            low_x, low_y = int(x) / units, int(y) / units
            boxes.append((name, low_x, low_y, low_x + width, low_y + height))
    if not boxes:
        raise ValueError(f"no SRAM in {def_path}")
    return boxes


def region_of(x, y, slot_span, macros, halo, south):
    for name, x0, y0, x1, y1 in macros:
        if x0 - halo <= x <= x1 + halo and y0 - halo <= y <= y1 + halo:
            return "macros"
    if y < south:
        return "south edge"
    if slot_span[0] <= x <= slot_span[1]:
        return "slot columns"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description="worst static IR drop by region of the floorplan")
    parser.add_argument("--ir", required=True, help="folder of the sign-off run's NET.voltage.csv files")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAM LEF files")
    parser.add_argument("--columns", required=True, help="slot column table of the floorplan")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--halo", type=float, default=5.0, help="distance from an SRAM that counts as its region, um")
    parser.add_argument("--south", type=float, default=15.0, help="height of the south edge region, um")
    parser.add_argument("--table", help="TSV to write")
    arguments = parser.parse_args()

    try:
        slot_span = read_columns(arguments.columns)
        macros = read_macros(arguments.def_file, arguments.lef_dir)
    except (OSError, ValueError) as error:
        print(f"ir_regions: FAIL {error}")
        return 1

    # find the worst point of each region on each rail
    regions = ("slot columns", "macros", "south edge", "other logic")
    lines = ["net\tregion\tpoints\tworst_mv\tworst_pct\tinstance\tx_um\ty_um"]
    for net in ("VDD", "VSS"):
        path = os.path.join(arguments.ir, f"{net}.voltage.csv")
        worst = {region: (-1.0, "", 0.0, 0.0) for region in regions}
        points = dict.fromkeys(regions, 0)
        try:
            with open(path) as handle:
                rows = list(csv.DictReader(handle))
        except OSError as error:
            print(f"ir_regions: FAIL {error}")
            return 1
        if not rows:
            print(f"ir_regions: FAIL {path} holds no point")
            return 1
        for row in rows:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                print(f"ir_regions: FAIL unreadable line in {path}: {row}")
                return 1
            drop = arguments.volts - volts if net == "VDD" else volts
            region = region_of(x, y, slot_span, macros, arguments.halo, arguments.south)
            points[region] += 1
            if drop > worst[region][0]:
                worst[region] = (drop, row["Instance"], x, y)
        for region in regions:
            drop, instance, x, y = worst[region]
            if points[region] == 0:
                print(f"ir_regions: FAIL {net} has no point in the {region}")
                return 1
            percent = 100 * drop / arguments.volts
            lines.append(f"{net}\t{region}\t{points[region]}\t{1000 * drop:.1f}\t{percent:.2f}\t{instance}\t{x:.2f}\t{y:.2f}")
            print(f"ir_regions: {net} {region:<12} {points[region]:7d} points, worst {1000 * drop:5.1f} mV "
                  f"({percent:.2f}%) at {instance} ({x:.2f}, {y:.2f}) um")
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
