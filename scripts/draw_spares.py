#!/usr/bin/env python3
import argparse
import re
import sys

# SPARE CELL MAP
# Die, macros and spare groups from a DEF and the spare listing, as an SVG. Groups are drawn far
# larger than their 6.5 um so that they show at the picture's scale, and coloured by the clock
# domain of their flop.

COLOURS = {"clk_fast": "#d62728", "clk_half": "#1f77b4", "clk_qtr": "#2ca02c", "ring_clk": "#9467bd"}


def read_def(path, macro_pattern):
    units = None
    die = None
    macros = []
    sizes = {}
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and re.match(macro_pattern, match.group(2)):
                    macros.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or die is None:
        sys.exit("draw_spares: no UNITS or DIEAREA in %s" % path)
    return units, die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spares")
    parser.add_argument("output")
    parser.add_argument("--macro-sizes", default="fakeram7_2048x39=20.33x166.6,fakeregfile_128x64=8.36x33.6")
    arguments = parser.parse_args()

    sizes = {}
    for item in arguments.macro_sizes.split(","):
        name, size = item.split("=")
        width, height = size.split("x")
        sizes[name] = (float(width), float(height))
    units, die, macros = read_def(arguments.def_file, "|".join(sizes))

    groups = {}
    with open(arguments.spares) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            group, name, master, x, y, domain = line.split()
            entry = groups.setdefault(group, {"x": float(x), "y": float(y), "domain": None, "cells": 0})
            entry["x"] = min(entry["x"], float(x))
            entry["cells"] += 1
            if domain != "-":
                entry["domain"] = domain
    if not groups:
        sys.exit("draw_spares: no spares in %s" % arguments.spares)

    scale = 2.0
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    def to_svg(x, y):
        return x * scale, (height - y) * scale

    lines = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width * scale + 170, height * scale + 10)]
    lines.append("<!-- written by scripts/draw_spares.py from %s and %s -->" % (arguments.def_file, arguments.spares))
    lines.append('<rect x="0" y="0" width="%.1f" height="%.1f" fill="white" stroke="black"/>' % (width * scale, height * scale))
    for name, master, x, y in macros:
        macro_width, macro_height = sizes[master]
        left, top = to_svg(x / units, y / units)
        # A macro turned by 90 degrees never occurs here, so the DEF size holds either way.
        lines.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#dddddd" stroke="#999999"/>'
                     % (left, top - macro_height * scale, macro_width * scale, macro_height * scale))
    for group, entry in sorted(groups.items(), key=lambda item: int(item[0])):
        centre_x, centre_y = to_svg(entry["x"] + 3.3, entry["y"] + 0.135)
        colour = COLOURS.get(entry["domain"], "black")
        lines.append('<rect x="%.1f" y="%.1f" width="13" height="5" fill="%s"/>' % (centre_x - 6.5, centre_y - 2.5, colour))
        lines.append('<text x="%.1f" y="%.1f" font-size="9" font-family="DejaVu Sans">%s</text>' % (centre_x + 8, centre_y + 3, group))
    legend_y = 20
    for domain, colour in COLOURS.items():
        lines.append('<rect x="%.1f" y="%d" width="13" height="5" fill="%s"/>' % (width * scale + 15, legend_y, colour))
        lines.append('<text x="%.1f" y="%d" font-size="11" font-family="DejaVu Sans">flop on %s</text>' % (width * scale + 33, legend_y + 6, domain))
        legend_y += 18
    lines.append('<text x="%.1f" y="%d" font-size="11" font-family="DejaVu Sans">%d groups, macros grey</text>'
                 % (width * scale + 15, legend_y + 10, len(groups)))
    lines.append("</svg>")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("draw_spares: %d groups, %d macros, written to %s" % (len(groups), len(macros), arguments.output))


if __name__ == "__main__":
    main()
