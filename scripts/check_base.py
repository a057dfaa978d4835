#!/usr/bin/env python3
"""Base layout check"""

import argparse
import hashlib
import re
import sys

VIA = re.compile(r"\)\s+(?!RECT\b|MASK\b|VIRTUAL\b)([A-Za-z_][\w\[\].$]*)")


# Count a routed DEF's cells, nets and vias, with its checksum
def measure(path):
    figures = {"components": None, "nets": None, "special_nets": None, "vias": 0}
    digest = hashlib.sha256()
    section = None
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode("ascii", "replace").strip()
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) >= 2 and words[-1] == ";":
                key = {"COMPONENTS": "components", "NETS": "nets", "SPECIALNETS": "special_nets"}[words[0]]
                figures[key] = int(words[1])
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section in ("NETS", "SPECIALNETS") and ("ROUTED" in words or "NEW" in words or "FIXED" in words):
                figures["vias"] += len(VIA.findall(line))
    figures["def_sha256"] = digest.hexdigest()
    return figures


def read_expected(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2:
                sys.exit(f"check_base: FAIL {path}:{number} is not 'figure value': {line}")
            expected[words[0]] = words[1]
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--write", action="store_true", help="print the figures of the DEF in the expected format")
    arguments = parser.parse_args()

    print(f"check_base: measuring {arguments.def_path}")
    try:
        figures = measure(arguments.def_path)
    except OSError as error:
        print(f"check_base: FAIL {error}")
        return 1
    if arguments.write:
        for key in ("def_sha256", "components", "nets", "special_nets", "vias"):
            print(f"{key} {figures[key]}")
        return 0

    expected = read_expected(arguments.expect)
    failed = 0
    for key in ("components", "nets", "special_nets", "vias", "def_sha256"):
        want = expected.get(key)
        have = figures.get(key)
        if want is None or have is None:
            print(f"check_base: FAIL {key}: {'no expected value' if want is None else 'not found in the DEF'}")
            failed += 1
        elif str(have) != want:
            print(f"check_base: FAIL {key}: {have}, release 1.2 has {want}")
            failed += 1
        else:
            print(f"check_base: PASS {key}: {have}")
    print(f"check_base: {failed} of 5 figures differ from release 1.2")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
