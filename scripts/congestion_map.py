#!/usr/bin/env python3
"""Congestion map

Draws the gcell edges that global routing left over capacity, on the die
outline with the slot columns, as a PNG.
"""

import argparse
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per micron


def fail(message):
    print(f"congestion_map: FAIL {message}")
    sys.exit(1)


def read_die(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                units = 1000.0
                return [int(value) / units for value in match.groups()]
    fail(f"no DIEAREA in {def_path}")


def read_edges(report_path):
    if report_path is None:
        return []
    with open(report_path) as handle:
        text = handle.read()
    edges = []
    for block in text.split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        over = re.search(r"congestion:(\d+)", block)
        if not box or not over:
            fail(f"an entry of {report_path} has no bbox or congestion figure")
        edges.append([float(value) for value in box.groups()] + [int(over.group(1))])
    return edges


def read_columns(path):
    columns = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "column":
                continue
            columns.append((float(fields[1]), float(fields[2])))
    if not columns:
        fail(f"no columns in {path}")
    return columns


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--columns", required=True)
    parser.add_argument("--report", help="congestion report; none means no overflow was left")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = read_die(args.def_path)
    edges = read_edges(args.report)
    columns = read_columns(args.columns)
    print(f"congestion_map: die {x1 - x0:.2f} x {y1 - y0:.2f} um, {len(columns)} slot columns, "
          f"{len(edges)} edges over capacity")

    width = int((x1 - x0) * SCALE) + 1
    height = int((y1 - y0) * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def paint(bx0, by0, bx1, by1, colour, grow=0):
        for y in range(max(0, int((by0 - y0) * SCALE) - grow), min(height, int((by1 - y0) * SCALE) + 1 + grow)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int((bx0 - x0) * SCALE) - grow), min(width, int((bx1 - x0) * SCALE) + 1 + grow)):
                row[3 * x:3 * x + 3] = colour

    # Columns in grey, edges grown to a visible square, one red shade a track
    for low, high in columns:
        paint(low, y0, high, y1, (225, 225, 225))
        paint(low, y0, low, y1, (150, 150, 150))
    paint(x0, y0, x1, y0, (0, 0, 0))
    paint(x0, y1, x1, y1, (0, 0, 0))
    paint(x0, y0, x0, y1, (0, 0, 0))
    paint(x1, y0, x1, y1, (0, 0, 0))
    for ex0, ey0, ex1, ey1, over in edges:
        paint(ex0, ey0, ex1, ey1, (220, 0, 0) if over == 1 else (120, 0, 120), grow=4)

    write_png(args.output, width, height, pixels)
    print(f"congestion_map: wrote {args.output}")


if __name__ == "__main__":
    main()
