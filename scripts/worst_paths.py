#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CHECKS = (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt"))

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")
EXTERNAL = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(input|output) external delay")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def parse_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        path = {"start": block.split()[0]}
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = None
        halves = [[], []]
        external = 0.0
        half = 0
        for line in block.splitlines():
            if "data arrival time" in line:
                half = 1
            found = SLACK.match(line)
            if found:
                slack = float(found.group(1))
            found = EXTERNAL.match(line)
            if found:
                external = float(found.group(1))
                halves[half].append(("external", None, float(found.group(1)), float(found.group(2))))
                continue
            found = STAGE.match(line)
            if found:
                delay, time, _edge, pin, cell = found.groups()
                halves[half].append((pin, cell, float(delay), float(time)))
        if not (match and group and slack is not None and halves[0]):
            raise ValueError(f"path from {path['start']} could not be read")
        path.update(end=match.group(1), group=group.group(1).strip(), slack=slack,
                    launch=halves[0], capture=halves[1], external=external)
        paths.append(path)
    return paths


def clock_arrival(stages):
    """Arrival at the register clock pin that ends the clock part of a list of stages."""
    for pin, _cell, _delay, time in stages:
        if pin.endswith(("/CLK", "/clk", "/rclk", "/wclk")):
            return time
    return None


def limiting_stage(path, check):
    launch_clock = clock_arrival(path["launch"])
    capture_clock = clock_arrival(path["capture"])
    data = path["launch"]
    if launch_clock is not None:
        data = data[[s[3] for s in data].index(launch_clock) + 1:]
    hold_delay = sum(s[2] for s in data if s[0].startswith("hold"))
    if check == "hold":
        skew = None if launch_clock is None or capture_clock is None else capture_clock - launch_clock
        if skew is not None and skew > 0:
            return f"capture clock {skew * 1e3:.0f} ps late, {len(data)} stages"
        return f"{len(data)} data stages, {hold_delay * 1e3:.0f} ps of it hold buffers"
    if path["external"]:
        return (f"external delay {path['external'] * 1e3:.0f} ps"
                + (f", hold buffers {hold_delay * 1e3:.0f} ps" if hold_delay else ""))
    cells = [s for s in data if s[1]]
    if not cells:
        return "no cell stage"
    worst = max(cells, key=lambda s: s[2])
    name = worst[0].rsplit("/", 1)[0]
    text = f"{worst[1]} {worst[2] * 1e3:.0f} ps ({name})"
    if hold_delay:
        text += f", hold buffers {hold_delay * 1e3:.0f} ps"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    status = 0
    for mode in MODES:
        for check, corner, report in CHECKS:
            file = args.timing / mode / corner / report
            if not file.is_file():
                print(f"FAIL missing {file}")
                status = 1
                continue
            try:
                paths = parse_paths(file.read_text())
            except ValueError as error:
                print(f"FAIL {file}: {error}")
                status = 1
                continue
            if not paths:
                print(f"FAIL no paths in {file}")
                status = 1
                continue
            print(f"{mode} {check} at {corner}")
            groups = {}
            for path in paths:
                groups.setdefault(path["group"], []).append(path)
            rows = []
            for group in sorted(groups):
                for path in sorted(groups[group], key=lambda p: p["slack"])[:args.count]:
                    rows.append((group, path["start"], path["end"], f"{path['slack'] * 1e3:+.1f}",
                                 limiting_stage(path, check)))
            header = ("group", "start", "end", "slack ps", "limiting stage")
            widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(5)]
            rule = "  ".join("=" * w for w in widths)
            print(rule)
            print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
            print(rule)
            for row in rows:
                print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
            print(rule)
            print()
    return status


if __name__ == "__main__":
    sys.exit(main())
