#!/usr/bin/env python3
import argparse
import re
import sys

# Generated clocks go onto their source port beside its own clock, because a clock defined on the
# model's pin would stop the port's clock there. The global derates stay, since the model's delay
# arcs come without them, as they would at the chip.


def module_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"no module {top} in {netlist}")
    names = [name.strip() for name in match.group(1).split(",") if name.strip()]
    declarations = {}
    for kind, width, name in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_]\w*)\s*;",
                                        match.group(2)):
        declarations[name] = (kind, width.replace(" ", ""))
    missing = [name for name in names if name not in declarations]
    if missing:
        sys.exit(f"ports without a declaration in {netlist}: {' '.join(missing)}")
    return [(name, *declarations[name]) for name in names]


def write_netlist(path, top, wrapper, instance, ports):
    lines = [f"module {wrapper} ({', '.join(name for name, _, _ in ports)});"]
    for name, kind, width in ports:
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines.append(f"  {top} {instance} (\n{connections}\n  );")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def statements(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.split("\n"):
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def read_latencies(path):
    latencies = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and (float(fields[1]) or float(fields[2])):
            latencies[fields[0]] = (float(fields[1]), float(fields[2]))
    return latencies


# The model counts a divided clock's source latency (the divider's delay from the clk_fast pin)
# into its arcs, where the flat block takes it off again against the neighbour's equal divider.
# The divided clocks' port delays are therefore counted from the clk_fast pin. Inputs get the
# early latency on -max and the late one on -min, and outputs lose the late one on -max and the
# early one on -min, which is what the flat timing keeps after taking off the common path.
def shift_delay(statement, latencies):
    match = re.match(r"(set_(input|output)_delay)\s+(-?[\d.]+)\s+(.*-clock\s+\[get_clocks\s+\{?([^\]}]+)\}?\].*)$",
                     statement)
    if not match or match.group(5).strip() not in latencies:
        return statement
    early, late = latencies[match.group(5).strip()]
    rest = match.group(4)
    if re.search(r"(^|\s)-max(\s|$)", rest):
        side = "max"
    elif re.search(r"(^|\s)-min(\s|$)", rest):
        side = "min"
    else:
        sys.exit(f"a port delay on a divided clock without -max or -min: {statement}")
    if match.group(2) == "input":
        value = float(match.group(3)) + (early if side == "max" else late)
    else:
        value = float(match.group(3)) - (late if side == "max" else early)
    return f"{match.group(1)} {value:.6f} {rest}"


def write_constraints(source, path, instance, latencies):
    kept = []
    dropped = 0
    port_clocks = {}
    for statement in statements(source):
        match = re.match(r"create_clock\s+-name\s+(\S+).*\[get_ports\s+\{?([^\]}]+)\}?\]\s*$", statement)
        if match:
            port_clocks[match.group(2).strip()] = match.group(1)
    for statement in statements(source):
        command = statement.split()[0]
        if command == "current_design" or (command == "set_timing_derate" and "get_lib_cells" in statement):
            dropped += 1
            continue
        statement = shift_delay(statement, latencies)
        if command == "create_generated_clock":
            match = re.search(r"-source\s+\[get_ports\s+\{?([^\]}]+)\}?\]", statement)
            if not match:
                sys.exit(f"generated clock without a source port: {statement}")
            port = match.group(1).strip()
            if port not in port_clocks:
                sys.exit(f"no clock is created on {port}, the source of: {statement}")
            target = f"[get_ports {{{port}}}]"
            statement = re.sub(r"\[get_pins\s+\{[^}]*\}\]\s*$", f"-add -master_clock {port_clocks[port]} {target}",
                               statement)
            if target not in statement:
                sys.exit(f"generated clock on no single pin: {statement}")
        elif "get_pins" in statement:
            dropped += 1
            continue
        kept.append(statement)
    open(path, "w").write("\n".join(kept) + "\n")
    return dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("flat_sdc")
    parser.add_argument("wrapper_netlist")
    parser.add_argument("wrapper_sdc")
    parser.add_argument("latencies", help="source latency of each divided clock, early and late")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="u_block")
    arguments = parser.parse_args()

    ports = module_ports(arguments.netlist, arguments.top)
    write_netlist(arguments.wrapper_netlist, arguments.top, f"{arguments.top}_wrapper", arguments.instance, ports)
    latencies = read_latencies(arguments.latencies)
    dropped = write_constraints(arguments.flat_sdc, arguments.wrapper_sdc, arguments.instance, latencies)
    print(f"wrapper: {len(ports)} ports, {dropped} flat constraints left out")


if __name__ == "__main__":
    main()
