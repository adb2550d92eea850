#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_netlist import read_netlist  # noqa: E402

# The kit has one extraction rule set with one model, so the corners' files must be equal.


def read_spef(path):
    names = {}
    nets = set()
    design = None
    units = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif re.match(r"\*[TCR]_UNIT", line):
                key, value, unit = line.split()[:3]
                units[key] = f"{value} {unit}"
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            if line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
    return design, units, nets


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spefs", nargs="+")
    arguments = parser.parse_args()
    problems = []

    digests = {path: digest(path) for path in arguments.spefs}
    if len(set(digests.values())) != 1:
        problems.append("the corners' files differ, though the kit has one extraction model: "
                        + ", ".join(f"{os.path.basename(path)} {value[:12]}" for path, value in digests.items()))

    module, ports, instances = read_netlist(arguments.netlist)
    connections = {}
    for port in ports:
        connections[port] = connections.get(port, 0) + 1
    for _, pins in instances.values():
        for net in pins.values():
            if net and not re.match(r"^\d+'[bh]", net):
                connections[net] = connections.get(net, 0) + 1
    wanted = {net for net, count in connections.items() if count >= 2}
    bus_ports = {name for name, (_, width) in ports.items() if width}

    design, units, nets = read_spef(arguments.spefs[0])
    if design != module:
        problems.append(f"the SPEF is of design {design}, the netlist of {module}")
    if set(units) != {"*T_UNIT", "*C_UNIT", "*R_UNIT"}:
        problems.append(f"units {units}")
    missing = sorted(net for net in wanted - nets if net not in bus_ports)
    unknown = sorted(net for net in nets - set(connections) if re.sub(r"\[\d+\]$", "", net) not in bus_ports)
    if missing:
        problems.append(f"{len(missing)} connected nets without parasitics, such as {', '.join(missing[:5])}")
    if unknown:
        problems.append(f"{len(unknown)} nets that the netlist lacks, such as {', '.join(unknown[:5])}")

    print(f"SPEF: {len(arguments.spefs)} files, one extraction ({next(iter(digests.values()))[:12]}), "
          f"{len(nets)} nets, units {', '.join(units.values())}")
    print(f"netlist {arguments.netlist}: {len(wanted)} nets with two or more connections, {len(missing)} of them "
          f"without parasitics")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"CHECK FAIL (SPEF: {len(problems)} problems)")
        return 1
    print("CHECK PASS (SPEF: one extraction for every corner, covering every connected net)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
