#!/usr/bin/env python3
"""Manifest of the hand-off views."""

import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--results", required=True, help="results folder of the run")
    parser.add_argument("--run", required=True, help="run name")
    parser.add_argument("--commit", required=True, help="commit of the run's layout")
    parser.add_argument("--checkout", required=True, help="commit of the scripts that wrote the views")
    parser.add_argument("--spef", required=True, help="the SPEF that the views were written from")
    parser.add_argument("--expect", nargs="+", required=True, help="files that must be in the views")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    missing = [name for name in arguments.expect
               if not os.path.isfile(os.path.join(arguments.views, name))
               or os.path.getsize(os.path.join(arguments.views, name)) == 0]
    if missing:
        print(f"views_manifest: FAIL missing or empty views: {' '.join(missing)}")
        return 1

    if not os.path.isfile(arguments.spef) or os.path.getsize(arguments.spef) == 0:
        print(f"views_manifest: FAIL no parasitics in {arguments.spef}")
        return 1
    lines = [
        "# Hand-off views of Jaluit-SRE, written by scripts/views_manifest.py",
        f"run          {arguments.run}",
        f"layout       commit {arguments.commit}",
        f"results      {os.path.abspath(arguments.results)}",
        f"views        written by the scripts at {arguments.checkout}",
        "parasitics   extracted from the routed DEF with sign-off's rules and via resistance",
        "",
        "# run files the views were read from",
    ]
    for name in ("6_final.def", "6_final.v", "6_final.gds", "slot_map.tsv"):
        path = os.path.join(arguments.results, name)
        if os.path.isfile(path):
            lines.append(f"{os.path.getsize(path):>12}  {sha256(path)}  {name}")
        else:
            lines.append(f"{'missing':>12}  {'-' * 64}  {name}")
    lines += ["", "# views: bytes, sha256, file"]
    manifest = os.path.abspath(arguments.out)
    for root, folders, files in sorted(os.walk(arguments.views)):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            if os.path.abspath(path) == manifest or name.endswith(".partial"):
                continue
            relative = os.path.relpath(path, arguments.views)
            lines.append(f"{os.path.getsize(path):>12}  {sha256(path)}  {relative}")
    with open(arguments.out + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".partial", arguments.out)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
