import re

UNITS = {"s": 10**15, "ms": 10**12, "us": 10**9, "ns": 10**6, "ps": 10**3, "fs": 1}

# The divided-clock bench probes the clock roots under these names.
ALIASES = {"clk_half": "half_clock", "clk_qtr": "qtr_clock"}


class Trace:
    """Value changes of the scalar signals in a VCD file, with times in femtoseconds."""

    def __init__(self, path):
        self.changes = {}
        self.end = 0
        codes = {}
        scale = 1
        time = 0
        with open(path) as handle:
            text = handle.read()

        # HEADER
        header, separator, body = text.partition("$enddefinitions")
        if not separator:
            raise ValueError(f"{path}: no $enddefinitions")
        match = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)\s+\$end", header)
        if match:
            scale = int(match.group(1)) * UNITS[match.group(2)]
        for match in re.finditer(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[[^\]]*\])?\s+\$end", header):
            width, code, name = int(match.group(1)), match.group(2), match.group(3)
            if width == 1:
                codes.setdefault(code, []).append(name)
                self.changes[name] = []

        # VALUE CHANGES
        for token in body.split()[1:]:
            if token.startswith("#"):
                time = int(token[1:]) * scale
                self.end = max(self.end, time)
            elif token[0] in "01xXzZ" and token[1:] in codes:
                for name in codes[token[1:]]:
                    history = self.changes[name]
                    value = token[0].lower()
                    if history and history[-1][0] == time:
                        history[-1] = (time, value)
                    elif not history or history[-1][1] != value:
                        history.append((time, value))

    def signal(self, name):
        for candidate in (name, ALIASES.get(name)):
            if candidate in self.changes:
                return self.changes[candidate]
        raise KeyError(f"no signal {name} in the trace")

    def value_at(self, name, time):
        value = "x"
        for change_time, change_value in self.signal(name):
            if change_time > time:
                break
            value = change_value
        return value

    def rises(self, name):
        history = self.signal(name)
        return [time for (time, value), (_, before) in zip(history[1:], history) if value == "1" and before != "1"]

    def falls(self, name):
        history = self.signal(name)
        return [time for (time, value), (_, before) in zip(history[1:], history) if value == "0" and before != "0"]


def edge_number(clock_rises, release, time):
    """Number of clock rises after the release up to and including time; edge 1 is the first."""
    return sum(1 for rise in clock_rises if release < rise <= time)
