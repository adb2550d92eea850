#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_def import overlaps, read_def, read_lef, subtract, union_area  # noqa: E402



def describe(shape, units):
    layer, (x0, y0, x1, y1) = shape
    return f"{layer} ({x0 / units:g} {y0 / units:g}) ({x1 / units:g} {y1 / units:g})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7", help="layers that must be obstructed")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    units = design["units"]
    abstract = read_lef(arguments.lef, units)
    problems = []

    # SIZE
    x0, y0, x1, y1 = design["die"]
    if (x0, y0) != (0, 0):
        problems.append(f"the die starts at ({x0}, {y0}), not at the origin")
    if abstract["macro"] != design["design"]:
        problems.append(f"macro {abstract['macro']} for design {design['design']}")
    if abstract["size"] != (x1 - x0, y1 - y0):
        problems.append(f"size {abstract['size']} against the die {(x1 - x0, y1 - y0)} (database units)")

    # PINS
    matched = 0
    for name, shapes in sorted(design["pins"].items()):
        if name not in abstract["pins"]:
            problems.append(f"pin {name} is missing from the abstract")
            continue
        mine = abstract["pins"][name]
        if mine != shapes:
            only_def = [describe(shape, units) for shape in shapes if shape not in mine]
            only_lef = [describe(shape, units) for shape in mine if shape not in shapes]
            problems.append(f"pin {name}: DEF only {only_def[:3]}, LEF only {only_lef[:3]}")
            continue
        matched += 1
    for name in sorted(set(abstract["pins"]) - set(design["pins"])):
        problems.append(f"pin {name} is in the abstract but not in the DEF")

    # OBSTRUCTIONS
    # Each layer is covered except for the DEF's routing blockages on it (the keep-out).
    die_area = (x1 - x0) * (y1 - y0)
    for layer in arguments.layers.split():
        boxes = abstract["obstructions"].get(layer, [])
        holes = design["blockages"].get(layer, [])
        if not boxes:
            problems.append(f"no obstruction on {layer}")
            continue
        for hole in holes:
            for shape in boxes:
                if overlaps(shape, hole):
                    problems.append(f"obstruction {describe((layer, shape), units)} covers the keep-out on {layer}")
                    break
        open_area = die_area - union_area(boxes)
        expected = die_area - union_area(subtract(design["die"], holes)) if holes else 0
        if open_area != expected:
            problems.append(f"{layer}: {open_area / units ** 2:.3f} um2 of the die is open, "
                            f"expected {expected / units ** 2:.3f} um2 (the keep-out)")

    keepout = sorted({hole for holes in design["blockages"].values() for hole in holes})
    print(f"abstract {arguments.lef}: macro {abstract['macro']}, size "
          f"{abstract['size'][0] / units:g} x {abstract['size'][1] / units:g} um")
    print(f"pins: {matched} of {len(design['pins'])} in the DEF match in layer and box")
    print("keep-out open on " + ", ".join(f"{layer}" for layer in sorted(design["blockages"])) + ": " +
          ", ".join(f"({h[0] / units:g} {h[1] / units:g}) ({h[2] / units:g} {h[3] / units:g})" for h in keepout))
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL ... {len(problems) - 20} more")
    if problems:
        print(f"CHECK FAIL (abstract: {len(problems)} differences)")
        return 1
    print(f"CHECK PASS (abstract: {matched} pins match the DEF, obstructions on {arguments.layers})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
