#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys

import klayout.db as db

# Instances are counted per master, so that a stream merged from an older DEF fails.


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            sha.update(chunk)
    return sha.hexdigest()


def def_components(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    die = tuple(int(value) for value in
                re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups())
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        sys.exit(f"{path}: COMPONENTS says {section.group(1)} but lists {sum(masters.values())}")
    return units, design, die, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("reference", help="the flow's merged stream")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    problems = []

    if digest(arguments.gds) != digest(arguments.reference):
        problems.append(f"{arguments.gds} differs from {arguments.reference}")

    units, design, die, masters = def_components(arguments.def_file)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [design]:
        problems.append(f"top cells {[cell.name for cell in tops]}, expected {design}")
    else:
        top = tops[0]
        box = top.dbbox()
        outline = tuple(value / units for value in die)
        found = (box.left, box.bottom, box.right, box.top)
        if any(abs(a - b) > 1e-6 for a, b in zip(found, outline)):
            problems.append(f"outline {found} against the DEF's die {outline}")
        placed = collections.Counter()
        for instance in top.each_inst():
            placed[layout.cell(instance.cell_index).name] += instance.size()
        for master, count in sorted(masters.items()):
            if placed.get(master, 0) != count:
                problems.append(f"{master}: {placed.get(master, 0)} instances in the stream, {count} in the DEF")
        print(f"stream {arguments.gds}: top {top.name}, outline {found[2]:g} x {found[3]:g} um, "
              f"{sum(placed[m] for m in masters)} placed instances of {len(masters)} masters "
              f"(DEF: {sum(masters.values())})")

    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        print(f"CHECK FAIL (stream: {len(problems)} differences)")
        return 1
    print("CHECK PASS (stream: the flow's merged stream, holding the final DEF's cells and outline)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
