#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_def import read_def, subtract  # noqa: E402

# The tool blocks each occupied layer with one box over the die, the keep-out included. The DEF's
# routing blockages are cut out of those boxes, so that the chip can use the keep-out's layers.
source, def_path, target = sys.argv[1], sys.argv[2], sys.argv[3]
design = read_def(def_path)
units = design["units"]
holes = design["blockages"]
if not holes:
    sys.exit(f"{def_path} has no routing blockages to cut out")


def microns(value):
    return f"{value / units:.{len(str(units)) - 1}f}".rstrip("0").rstrip(".")


text = open(source).read()
obs = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
if not obs:
    sys.exit(f"{source} has no OBS section")

out = []
cut = set()
for block in re.split(r"(?=^\s*LAYER )", obs.group(2), flags=re.M):
    layer = re.match(r"\s*LAYER (\S+)", block)
    if not layer or layer.group(1) not in holes:
        out.append(block)
        continue
    name = layer.group(1)
    rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", block)
    boxes = [tuple(int(round(float(value) * units)) for value in rect) for rect in rects]
    if boxes != [design["die"]]:
        sys.exit(f"{source}: OBS on {name} is not one box over the die, so the keep-out cannot be cut from it")
    indent = re.match(r"(\s*)LAYER", block).group(1)
    lines = [f"{indent}LAYER {name} ;"]
    for x0, y0, x1, y1 in subtract(design["die"], holes[name]):
        lines.append(f"{indent} RECT  {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;")
    out.append("\n".join(lines) + "\n")
    cut.add(name)

missing = sorted(set(holes) - cut)
if missing:
    sys.exit(f"{source}: no OBS on {', '.join(missing)}, where the DEF has routing blockages")

text = text[:obs.start(2)] + "".join(out) + text[obs.end(2):]
open(target, "w").write(text)
print(f"{target}: keep-out cut from the obstructions on {', '.join(sorted(cut))}")
