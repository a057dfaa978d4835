#!/usr/bin/env python3
"""Pin frame of a routed layout"""

import argparse
import hashlib
import re
import sys


def read_frame(path):
    header = []
    rows = []
    pins = []
    counts = {}
    components = {}
    connections = {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            match = re.match(r"(PINS|COMPONENTS|NETS|SPECIALNETS) (\d+) ;", text)
            if match:
                section = match.group(1)
                counts[section] = int(match.group(2))
                if section == "PINS":
                    pins.append(text)
                continue
            if section and text.startswith("END " + section):
                if section == "PINS":
                    pins.append(text)
                section = None
                continue
            if section == "PINS":
                pins.append(text)
            elif section in ("COMPONENTS", "NETS"):
                # gather an entry up to its semicolon
                stripped = text.strip()
                if stripped.startswith("- "):
                    entry = stripped
                elif entry:
                    entry += " " + stripped
                if entry and entry.endswith(";"):
                    name = entry.split()[1]
                    if section == "COMPONENTS":
                        components[name] = entry
                    else:
                        body = entry.split(" + ")[0]
                        connections[name] = re.findall(r"\( (\S+) (\S+) \)", body)
                    entry = ""
            elif section is None:
                if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ", text):
                    header.append(text)
                elif text.startswith("ROW "):
                    rows.append(text)
    return header, rows, pins, counts, components, connections


def main():
    parser = argparse.ArgumentParser(description="write the die, rows and pins of a routed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--release", required=True, help="release name, such as 1.2.1")
    parser.add_argument("--run", required=True, help="run and commit that made the DEF")
    parser.add_argument("--out", required=True, help="frame DEF to write, or to compare with --check")
    parser.add_argument("--check", action="store_true", help="compare with the committed frame")
    arguments = parser.parse_args()

    # read the routed DEF
    digest = hashlib.sha256()
    with open(arguments.def_file, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    header, rows, pins, counts, components, connections = read_frame(arguments.def_file)
    names = [line.split()[0] for line in header]
    missing = [name for name in ("VERSION", "DESIGN", "UNITS", "DIEAREA") if name not in names]
    if missing or not rows or not pins or not pins[-1].startswith("END PINS"):
        print(f"write_pin_frame: FAIL {arguments.def_file} lacks {', '.join(missing) or 'rows or a whole PINS section'}")
        return 1
    pin_count = int(pins[0].split()[1])
    listed = sum(1 for line in pins if line.lstrip().startswith("- "))
    if listed != pin_count:
        print(f"write_pin_frame: FAIL {arguments.def_file} lists {listed} pins under PINS {pin_count}")
        return 1

    # keep the cells on the ports and the ports' connections to them, with
    # no wiring
    port_nets = []
    for line in pins:
        match = re.search(r"\+ NET (\S+)", line)
        if match and "+ SPECIAL" not in line and match.group(1) not in port_nets:
            port_nets.append(match.group(1))
    missing = [net for net in port_nets if net not in connections]
    if missing:
        print(f"write_pin_frame: FAIL {len(missing)} port nets are not in the NETS section, such as {missing[0]}")
        return 1
    cells = sorted({inst for net in port_nets for inst, pin in connections[net] if inst != "PIN"})
    unknown = [inst for inst in cells if inst not in components]
    if not cells or unknown:
        print(f"write_pin_frame: FAIL no cell on the ports" if not cells else
              f"write_pin_frame: FAIL {unknown[0]} is on a port net but not in the COMPONENTS section")
        return 1
    nets = []
    for net in port_nets:
        terms = " ".join(f"( {inst} {pin} )" for inst, pin in connections[net])
        nets.append(f"    - {net} {terms} ;")

    # write the frame
    text = [
        f"# Die, rows, pins and the cells on the ports of release {arguments.release}, written by",
        f"# scripts/write_pin_frame.py from the routed DEF of {arguments.run},",
        f"# sha256 {digest.hexdigest()},",
        f"# which had {counts.get('COMPONENTS', 0)} components, {counts.get('NETS', 0)} nets "
        f"and {counts.get('SPECIALNETS', 0)} special nets",
    ]
    text += header + rows + pins
    text += [f"COMPONENTS {len(cells)} ;"] + ["    " + components[inst] for inst in cells] + ["END COMPONENTS"]
    text += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    frame = "\n".join(text) + "\n"
    if arguments.check:
        try:
            with open(arguments.out) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"write_pin_frame: FAIL {error}")
            return 1
        if committed != frame:
            print(f"write_pin_frame: FAIL {arguments.out} differs from the frame of {arguments.def_file}")
            return 1
        print(f"write_pin_frame: PASS {arguments.out} is the frame of {arguments.def_file}")
        return 0
    with open(arguments.out, "w") as handle:
        handle.write(frame)
    print(f"write_pin_frame: {arguments.out} with {len(rows)} rows, {pin_count} pins and {len(cells)} cells on the ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
