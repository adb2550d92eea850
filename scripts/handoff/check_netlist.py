#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|supply0|supply1)\b\s*(\[[^\]]*\])?\s*(.*?)\s*;\s*$", re.S)


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    ports = {}
    instances = {}
    module = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            pending += line
            if not line.rstrip().endswith(";") and not line.strip().startswith("endmodule"):
                continue
            statement, pending = pending.strip(), ""
            if not statement or statement.startswith("//"):
                continue
            if statement.startswith("module"):
                if module is not None:
                    sys.exit(f"{path}: more than one module")
                module = statement.split()[1].split("(")[0]
                continue
            if statement.startswith("endmodule"):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, width = declaration.group(1), declaration.group(2) or ""
                if kind in ("input", "output", "inout"):
                    for port in declaration.group(3).split(","):
                        ports[name(port)] = (kind, width)
                continue
            if statement.startswith("assign"):
                sys.exit(f"{path}: assign statements are not expected in a final netlist: {statement[:80]}")
            match = STATEMENT.match(statement)
            if not match:
                sys.exit(f"{path}: cannot read {statement[:120]}")
            master, instance = match.group(1), name(match.group(2))
            pins = {pin: name(net) for pin, net in CONNECTION.findall(match.group(3))}
            if instance in instances:
                sys.exit(f"{path}: instance {instance} appears twice")
            instances[instance] = (master, pins)
    if module is None:
        sys.exit(f"{path}: no module")
    return module, ports, instances


def compare(first, second, label):
    problems = []
    for instance in sorted(set(first) - set(second)):
        problems.append(f"{label}: {instance} ({first[instance][0]}) only in the first")
    for instance in sorted(set(second) - set(first)):
        problems.append(f"{label}: {instance} ({second[instance][0]}) only in the second")
    for instance in sorted(set(first) & set(second)):
        if first[instance] != second[instance]:
            problems.append(f"{label}: {instance} differs: {first[instance]} against {second[instance]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("physical", help="netlist with physical cells and supply pins")
    parser.add_argument("plain", help="netlist without physical cells")
    parser.add_argument("final", help="the flow's final netlist")
    parser.add_argument("masters", help="physical-only masters, one a line")
    parser.add_argument("--supplies", default="VDD VSS")
    arguments = parser.parse_args()

    supplies = set(arguments.supplies.split())
    physical_masters = {line.strip() for line in open(arguments.masters) if line.strip()}
    if not physical_masters:
        sys.exit(f"{arguments.masters} lists no master")

    top_physical, ports_physical, physical = read_netlist(arguments.physical)
    top_plain, ports_plain, plain = read_netlist(arguments.plain)
    top_final, ports_final, final = read_netlist(arguments.final)
    problems = []

    if len({top_physical, top_plain, top_final}) != 1:
        problems.append(f"module names differ: {top_physical}, {top_plain}, {top_final}")
    if set(ports_physical) - set(ports_plain) != supplies:
        problems.append(f"ports only in the physical netlist: {sorted(set(ports_physical) - set(ports_plain))}, "
                        f"expected {sorted(supplies)}")
    if set(ports_plain) - set(ports_physical):
        problems.append(f"ports missing from the physical netlist: {sorted(set(ports_plain) - set(ports_physical))}")
    if ports_plain != ports_final:
        problems.append("the ports of the netlist without physical cells differ from the final netlist's")

    # PHYSICAL AGAINST PLAIN
    physical_only = {}
    signal_view = {}
    for instance, (master, pins) in physical.items():
        signals = {pin: net for pin, net in pins.items() if net not in supplies}
        if master in physical_masters:
            if signals:
                problems.append(f"physical cell {instance} ({master}) drives or reads signals {signals}")
            physical_only[instance] = master
        else:
            signal_view[instance] = (master, signals)
    in_plain = [instance for instance, (master, _) in plain.items() if master in physical_masters]
    if in_plain:
        problems.append(f"{len(in_plain)} physical cells left in the netlist without them, such as {in_plain[0]}")
    problems += compare(signal_view, plain, "physical against plain")

    # PLAIN AGAINST FINAL
    # The flow's netlist leaves out taps and fill only, so other physical-only cells may stay in it.
    extra = {instance: cell for instance, cell in final.items()
             if instance not in plain and cell[0] in physical_masters and not cell[1]}
    final_logic = {instance: cell for instance, cell in final.items() if instance not in extra}
    problems += compare(plain, final_logic, "plain against final")

    masters = {}
    for master in physical_only.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"netlist with physical cells: {len(physical)} instances, {len(ports_physical)} ports")
    print(f"netlist without physical cells: {len(plain)} instances, {len(ports_plain)} ports")
    print(f"final netlist of the flow: {len(final)} instances ({len(extra)} physical-only cells kept in it)")
    print("physical-only instances: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL ... {len(problems) - 20} more")
    if problems:
        print(f"CHECK FAIL (netlists: {len(problems)} differences)")
        return 1
    print("CHECK PASS (netlists: same cells and signal connections)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
