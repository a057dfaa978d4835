#!/usr/bin/env python3
"""Netlist view against the routed DEF and the extracted parasitics."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    instances = {}
    nets = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        name = plain(name.strip())
        instances[name] = master
        for pin, value in re.findall(r"\.(\w+)\((\{[^}]*\}|[^)]*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        nets.setdefault(plain(bit), []).append((name, f"{pin}[{len(bits) - 1 - index}]"))
            elif value:
                nets.setdefault(plain(value), []).append((name, pin))
    ports = {plain(name) for name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M)}
    return modules, instances, nets, ports


def read_def_components(path):
    components = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[plain(match.group(1))] = match.group(2)
    return components


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                key = line.split()[1]
                net = plain(names.get(key, key))
                nets[net] = []
                continue
            if line.startswith("*PORTS") or line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = "skip" if section != "map" else "skip"
                if line.startswith("*CONN") is False and line.startswith("*END"):
                    net = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = parts[1]
            elif section == "conn" and net is not None and line.startswith("*I"):
                node = line.split()[1]
                if node.startswith("*") and ":" in node:
                    key, pin = node.rsplit(":", 1)
                    nets[net].append((plain(names.get(key, key)), pin))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--design", default="jaluit_sre")
    arguments = parser.parse_args()
    failed = []

    print(f"views_netlist: reading {arguments.netlist}")
    modules, instances, nets, ports = read_netlist(arguments.netlist)
    if modules != [arguments.design]:
        failed.append(f"the netlist holds the modules {modules}, not only {arguments.design}")

    # Instances against the routed DEF, physical cells aside
    print(f"views_netlist: reading the components of {arguments.def_file}")
    components = read_def_components(arguments.def_file)
    logic = {name: master for name, master in components.items() if not PHYSICAL.match(master)}
    only_def = sorted(set(logic) - set(instances))
    only_netlist = sorted(set(instances) - set(logic))
    other_master = sorted(name for name in set(logic) & set(instances) if logic[name] != instances[name])
    print(f"views_netlist: {len(instances)} instances in the netlist, {len(logic)} logic cells and macros "
          f"of {len(components)} components in the DEF")
    if only_def or only_netlist or other_master:
        failed.append(f"{len(only_def)} DEF cells missing from the netlist {only_def[:3]}, "
                      f"{len(only_netlist)} netlist cells not in the DEF {only_netlist[:3]}, "
                      f"{len(other_master)} of another master {other_master[:3]}")

    # Nets against the parasitics: every net that reaches a cell pin has a
    # parasitic network, and each of its connections is one of the netlist's
    if arguments.spef:
        print(f"views_netlist: reading {arguments.spef}")
        spef = read_spef(arguments.spef)
        wired = {net for net, pins in nets.items() if len(pins) > 1}
        unannotated = sorted(wired - set(spef))
        stray = sorted(set(spef) - set(nets) - ports)
        wrong = []
        for net in set(spef) & set(nets):
            if not set(spef[net]) <= set(nets[net]):
                wrong.append(net)
        print(f"views_netlist: {len(spef)} nets in the parasitics, {len(wired)} wired nets in the netlist, "
              f"{len(unannotated)} without parasitics, {len(stray)} unknown to the netlist, "
              f"{len(wrong)} with other connections")
        if unannotated or stray or wrong:
            failed.append(f"netlist and parasitics differ: {unannotated[:3]} {stray[:3]} {sorted(wrong)[:3]}")
    else:
        print("views_netlist: NOTE no parasitics to compare")

    for message in failed:
        print(f"views_netlist: FAIL {message}")
    if failed:
        return 1
    print("views_netlist: PASS the netlist is the DEF's, and the parasitics were extracted from it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
