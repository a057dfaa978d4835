#!/usr/bin/env python3
"""Output ports off a netlist copy"""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {source}")
    for port in ports:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"remove_ports: {port} is no port of {source}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {source}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        print(f"remove_ports: {port} taken off as a port, kept as a wire")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
