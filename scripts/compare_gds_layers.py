#!/usr/bin/env python3
"""GDS layer comparison"""

import argparse
import hashlib
import sys

try:
    import klayout.db as db
except ImportError:
    print("compare_gds_layers: FAIL the klayout module can't be imported (run it with $PYTHON_EXE)")
    sys.exit(1)

# ASAP7 layer numbers, named as the kit's layer properties name them
METAL = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIA = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
BASE = {1: "well", 2: "fin", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect", 13: "Pselect",
        16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY",
        101: "TEXT", 110: "SRAMVT", 3: "P_SUB", 235: "Die Area"}
PURPOSE = {0: "drawing", 251: "pin", 2: "label", 3: "net", 4: "blockage", 5: "drawing"}


def layer_name(layer, datatype):
    name = METAL.get(layer) or VIA.get(layer) or BASE.get(layer) or f"layer {layer}"
    return f"{name} {PURPOSE.get(datatype, f'datatype {datatype}')}"


# Hash every cell's own shapes by layer, and collect its instances
def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    layers = {index: (info.layer, info.datatype) for index, info in
              ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    cells = {}
    for cell in layout.each_cell():
        shapes = {}
        for index, key in layers.items():
            items = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path()
                               else shape.text if shape.is_text() else shape)
                           for shape in cell.shapes(index).each())
            if items:
                digest = hashlib.sha256("\n".join(items).encode()).hexdigest()
                shapes[key] = (len(items), digest)
        instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                           f"{instance.na} {instance.nb} {instance.a} {instance.b}"
                           for instance in cell.each_inst())
        cells[cell.name] = (shapes, instances, [layout.cell(i.cell_index).name for i in cell.each_inst()])
    return tops[0].name, cells


# Layers that a cell holds, its children's included
def layers_below(name, cells, memo):
    if name in memo:
        return memo[name]
    shapes, _, children = cells[name]
    found = set(shapes)
    for child in set(children):
        found |= layers_below(child, cells, memo)
    memo[name] = found
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base layers")
    parser.add_argument("--patched", required=True, help="GDS of the metal revision")
    parser.add_argument("--table", help="write the layers that differ as a table")
    arguments = parser.parse_args()

    print(f"compare_gds_layers: reading {arguments.base} and {arguments.patched}")
    try:
        base_top, base = read_layout(arguments.base)
        patched_top, patched = read_layout(arguments.patched)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"compare_gds_layers: FAIL {error}")
        return 1
    if base_top != patched_top:
        print(f"compare_gds_layers: FAIL top cells differ: {base_top} and {patched_top}")
        return 1

    # Compare each cell's own shapes, and mark every layer of an instance
    # that only one of the two holds
    differs = {}
    base_memo, patched_memo = {}, {}
    for name in sorted(set(base) | set(patched)):
        if name not in base or name not in patched:
            side = "base" if name in base else "patched"
            print(f"compare_gds_layers: cell {name} is only in the {side} GDS")
            continue
        base_shapes, base_instances, _ = base[name]
        patched_shapes, patched_instances, _ = patched[name]
        for key in set(base_shapes) | set(patched_shapes):
            if base_shapes.get(key) != patched_shapes.get(key):
                differs.setdefault(key, []).append(f"shapes of {name}")
        if base_instances != patched_instances:
            extra = set(base_instances) ^ set(patched_instances)
            for entry in extra:
                child = entry.split()[0]
                cells, memo = (base, base_memo) if child in base else (patched, patched_memo)
                for key in layers_below(child, cells, memo):
                    differs.setdefault(key, []).append(f"instances of {child} in {name}")

    # Judge the layers: only metal and via layers may differ
    all_keys = set()
    for cells in (base, patched):
        for shapes, _, _ in cells.values():
            all_keys |= set(shapes)
    rows = []
    bad = 0
    for key in sorted(all_keys):
        layer, datatype = key
        kind = "metal" if layer in METAL else "via" if layer in VIA else "base"
        changed = key in differs
        if changed and kind == "base":
            bad += 1
        state = "differs" if changed else "same"
        detail = "; ".join(sorted(set(differs[key]))[:3]) if changed else ""
        rows.append((f"{layer}/{datatype}", layer_name(layer, datatype), kind, state, detail))
        verdict = "FAIL" if changed and kind == "base" else "PASS"
        print(f"compare_gds_layers: {verdict} {layer}/{datatype} {layer_name(layer, datatype)} ({kind}): {state}"
              + (f", {detail}" if detail else ""))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("layer\tname\tkind\tstate\n")
            for row in rows:
                handle.write("\t".join(row[:4]) + "\n")
    changed = [row[1] for row in rows if row[3] == "differs"]
    print(f"compare_gds_layers: {len(rows)} layers compared, {len(changed)} differ ({', '.join(changed)}), "
          f"{bad} of them outside metal and via")
    return 1 if bad or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
