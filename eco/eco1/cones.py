#!/usr/bin/env python3
import gzip
import random
import re
import sys

SEGMENT = 1 << 13
# Each segment of the patterns draws its ones with another probability, so that wide compares
# (an address, a column) match often enough: 1/2, 1/4, 1/8, 1/16, 1/32, 3/4, 7/8 and 15/16.
BIASES = [(1, False), (2, False), (3, False), (4, False), (5, False), (2, True), (3, True), (4, True)]
PATTERNS = SEGMENT * len(BIASES)
MASK = (1 << PATTERNS) - 1


def random_value():
    value = 0
    for index, (draws, ones) in enumerate(BIASES):
        segment = random.getrandbits(SEGMENT)
        for _ in range(draws - 1):
            other = random.getrandbits(SEGMENT)
            segment = segment | other if ones else segment & other
        value |= segment << (index * SEGMENT)
    return value


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.MULTILINE):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body, re.MULTILINE))
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.MULTILINE | re.DOTALL):
                pin_body = pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    """A Liberty function as Python over ints of PATTERNS bits."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "(":
            value = expression()
            assert take() == ")", text
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    code = expression()
    assert position == len(tokens), text
    return eval(f"lambda v: {code}", {"MASK": MASK})


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    inputs, outputs = [], []
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.MULTILINE):
        for name in names.split(","):
            name = name.strip()
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            (inputs if kind == "input" else outputs).extend(bits)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\(\s*\n(.*?)^\s*\);", re.MULTILINE | re.DOTALL)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\s*\((.*?)\)\s*,?\s*$", body, re.MULTILINE):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [part.strip() for part in expression[1:-1].split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = clean(part)
            else:
                pins[pin] = clean(expression)
        instances[name] = (master, pins)
    return inputs, outputs, instances


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


class Netlist:
    def __init__(self, path, cells):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            info = cells.get(master)
            for pin, net in pins.items():
                direction = self.direction(info, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)
        self.cells = cells

    @staticmethod
    def direction(info, pin):
        if info is None:
            return MACRO_PINS.get(re.sub(r"\[\d+\]$", "", pin), "input")
        return info["pins"].get(pin, ("input", None))[0]

    def combinational(self, instance):
        info = self.cells.get(self.instances[instance][0])
        return info is not None and not info["sequential"]

    def source_key(self, net):
        """The name by which the database finds a net that no combinational cell drives."""
        if net in ("1'b0", "1'b1"):
            return f"tie:{net[-1]}"
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        if self.combinational(instance):
            return None
        return f"pin:{instance}:{pin}"

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            info = self.cells.get(master)
            if info is not None and not info["sequential"]:
                continue
            for pin, net in pins.items():
                if self.direction(info, pin) == "input" and pin not in CLOCK_PINS:
                    points[f"pin:{name}:{pin}"] = net
        for port in self.outputs:
            points[f"port:{port}"] = port
        return points


MACRO_PINS = {"rd_out": "output", "rdata_out": "output"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


# SIMULATION
def simulate(netlist, values, functions):
    """Values of every net, from the sources' values by name."""
    net_value = {}

    def value(net):
        if net in net_value:
            return net_value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_value:
                stack.pop()
                continue
            key = netlist.source_key(current)
            if key is not None:
                if key.startswith("tie:"):
                    net_value[current] = MASK if key.endswith("1") else 0
                else:
                    net_value[current] = values[key] if key in values else values.setdefault(key, random_value())
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            missing = [n for p, n in pins.items() if n not in net_value and
                       Netlist.direction(netlist.cells[master], p) == "input"]
            if missing:
                stack.extend(missing)
                continue
            arguments = {p: net_value[n] for p, n in pins.items()
                         if Netlist.direction(netlist.cells[master], p) == "input"}
            function = functions[(master, pin)]
            net_value[current] = function(arguments)
            stack.pop()
        return net_value[net]

    return value


def main():
    released_path, patched_path, patch_path, report_path = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:])
    functions = {}
    for name, info in cells.items():
        if info["sequential"]:
            continue
        for pin, (direction, function) in info["pins"].items():
            if direction == "output" and function:
                functions[(name, pin)] = compile_function(function)

    # An endpoint is changed where the two netlists give it different values on the same random
    # values of the registers, macro outputs and input ports, or where only the patched netlist has
    # it. The simulation only chooses what to copy: the ECO's netlist is proved against the patched
    # RTL afterwards.
    released = Netlist(released_path, cells)
    patched = Netlist(patched_path, cells)
    random.seed(1)
    values = {}
    released_value = simulate(released, values, functions)
    patched_value = simulate(patched, values, functions)

    released_points = released.endpoints()
    patched_points = patched.endpoints()
    changed = []
    for key, net in sorted(patched_points.items()):
        if key not in released_points:
            changed.append((key, "new"))
        elif patched_value(net) != released_value(released_points[key]):
            changed.append((key, "changed"))
    removed = sorted(set(released_points) - set(patched_points))

    # CONES
    cone = []
    seen = set()
    new_nets = {}

    # Buffers are not copied: their loads read the buffer's input, and the ECO's own repair sizes
    # what the copied cells drive.
    def through_buffers(net):
        while patched.source_key(net) is None:
            instance, _ = patched.driver[net]
            master, pins = patched.instances[instance]
            if not master.startswith("BUF"):
                break
            net = pins["A"]
        return net

    def visit(net):
        stack = [through_buffers(net)]
        while stack:
            current = through_buffers(stack.pop())
            if current in seen or patched.source_key(current) is not None:
                continue
            seen.add(current)
            instance, _ = patched.driver[current]
            if instance in cone:
                continue
            cone.append(instance)
            master, pins = patched.instances[instance]
            for pin, pin_net in pins.items():
                if Netlist.direction(cells[master], pin) == "input":
                    stack.append(pin_net)

    new_registers = sorted({key.split(":")[1] for key, kind in changed
                            if kind == "new" and key.startswith("pin:")})
    for key, _ in changed:
        visit(patched_points[key])

    def reference(net):
        net = through_buffers(net)
        key = patched.source_key(net)
        if key is None:
            return f"new:{new_nets.setdefault(net, len(new_nets))}"
        if key.startswith("pin:") and key.split(":")[1] in new_registers:
            return f"new:{new_nets.setdefault(net, len(new_nets))}"
        return key

    lines = ["# Generated by eco/eco1/cones.py from the released and the patched synthesized netlists.", ""]
    lines.append("set eco_cells {")
    for instance in cone + new_registers:
        master, pins = patched.instances[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            if instance in new_registers and pin in CLOCK_PINS:
                siblings = sorted(name for name, pin_name in patched.loads.get(net, [])
                                  if name not in new_registers and name in released.instances)
                connections.append(f"{{{pin} clock:{patched.driver.get(net, ('', ''))[0]}}}")
                clock_siblings = siblings
                continue
            connections.append(f"{{{pin} {reference(net)}}}")
        lines.append(f"  {{{{{instance}}} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key, kind in changed:
        if key.split(":")[1] in new_registers:
            continue
        kind_name, *rest = key.split(":")
        lines.append(f"  {{{key} {reference(patched_points[key])}}}")
    lines.append("}")
    lines.append("set eco_new_registers {" + " ".join(f"{{{name}}}" for name in new_registers) + "}")
    if new_registers:
        lines.append("set eco_clock_siblings {" + " ".join(f"{{{name}}}" for name in clock_siblings) + "}")
    with open(patch_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    counts = {}
    for instance in cone:
        master = patched.instances[instance][0]
        counts[master] = counts.get(master, 0) + 1
    with open(report_path, "w") as handle:
        handle.write(f"released netlist {released_path}: {len(released.instances)} instances\n")
        handle.write(f"patched netlist {patched_path}: {len(patched.instances)} instances\n")
        handle.write(f"endpoints compared on {PATTERNS} random patterns: {len(patched_points)}\n")
        handle.write(f"changed or new endpoints: {len(changed)}\n")
        for key, kind in changed:
            handle.write(f"  {kind:8s} {key}\n")
        handle.write(f"endpoints only in the released netlist: {len(removed)}\n")
        for key in removed:
            handle.write(f"  removed  {key}\n")
        handle.write(f"cone cells copied: {len(cone)}, new registers: {len(new_registers)}, new nets: {len(new_nets)}\n")
        for master, count in sorted(counts.items()):
            handle.write(f"  {count:5d} {master}\n")
    print(open(report_path).read(), end="")


main()
