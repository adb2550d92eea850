#!/usr/bin/env python3
import argparse
import re
import shlex
import sys

# METAL-ONLY CHANGE MAP
# The rerouted nets of a metal-only change, by layer, with the spares that it used and the base
# cells whose pins it moved, in the box around them, from the final DEF and the mapping, as an SVG.

LAYER_COLOURS = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#d62728",
                 "M6": "#9467bd", "M7": "#8c564b"}


def read_mapping(path):
    spares, moved = [], []
    for line in open(path):
        words = [word.strip("{}") for word in shlex.split(line, comments=True)]
        if words and words[0] == "spare":
            spares.append(words[1])
        elif words and words[0] == "move":
            moved.append(words[1])
    if not spares:
        sys.exit("draw_eco: no spare in %s" % path)
    return spares, moved


def read_def(path, cells, nets):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             components, re.MULTILINE):
        name = match.group(1).replace("\\", "")
        if name in cells:
            places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    missing = [name for name in cells if name not in places]
    if missing:
        sys.exit("draw_eco: not in %s: %s" % (path, " ".join(missing[:5])))
    wires = []
    body = text[text.index("\nNETS "):text.index("END NETS")]
    for chunk in re.split(r"\n\s*- ", body)[1:]:
        name = chunk.split(None, 1)[0].replace("\\", "")
        if name not in nets:
            continue
        for segment in re.split(r"\+ ROUTED|NEW", chunk)[1:]:
            layer = segment.split()[0]
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous is not None:
                    wires.append((layer, previous, (x, y)))
                previous = (x, y)
    return places, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("mapping")
    parser.add_argument("nets", help="the rerouted nets, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    spares, moved = read_mapping(arguments.mapping)
    nets = set(open(arguments.nets).read().split())
    places, wires = read_def(arguments.def_file, set(spares) | set(moved), nets)
    if not wires:
        sys.exit("draw_eco: no wiring of the listed nets in %s" % arguments.def_file)

    xs = [x for _, a, b in wires for x in (a[0], b[0])] + [x for x, _ in places.values()]
    ys = [y for _, a, b in wires for y in (a[1], b[1])] + [y for _, y in places.values()]
    left, right, bottom, top = min(xs) - 5, max(xs) + 5, min(ys) - 5, max(ys) + 5
    scale = 6.0

    def to_svg(x, y):
        return (x - left) * scale, (top - y) * scale

    width, height = (right - left) * scale, (top - bottom) * scale
    lines = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width + 190, height + 10)]
    lines.append("<!-- written by scripts/draw_eco.py from %s, %s and %s -->"
                 % (arguments.def_file, arguments.mapping, arguments.nets))
    lines.append('<rect x="0" y="0" width="%.1f" height="%.1f" fill="white" stroke="black"/>' % (width, height))
    for layer, start, end in sorted(wires, key=lambda wire: wire[0]):
        x1, y1 = to_svg(*start)
        x2, y2 = to_svg(*end)
        lines.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="%s" stroke-width="1.5"/>'
                     % (x1, y1, x2, y2, LAYER_COLOURS.get(layer, "black")))
    for name in moved:
        x, y = to_svg(*places[name])
        lines.append('<rect x="%.1f" y="%.1f" width="6" height="6" fill="none" stroke="black"/>' % (x - 3, y - 3))
    for name in spares:
        x, y = to_svg(*places[name])
        lines.append('<rect x="%.1f" y="%.1f" width="6" height="6" fill="#17becf" stroke="black"/>' % (x - 3, y - 3))
    for group in sorted({name.split("_")[1] for name in spares}, key=int):
        members = [places[name] for name in spares if name.split("_")[1] == group]
        x, y = to_svg(min(m[0] for m in members), max(m[1] for m in members))
        lines.append('<text x="%.1f" y="%.1f" font-size="12" font-family="DejaVu Sans">group %s</text>' % (x, y - 8, group))
    legend_y = 20
    for layer, colour in LAYER_COLOURS.items():
        lines.append('<line x1="%.1f" y1="%d" x2="%.1f" y2="%d" stroke="%s" stroke-width="3"/>'
                     % (width + 15, legend_y, width + 35, legend_y, colour))
        lines.append('<text x="%.1f" y="%d" font-size="11" font-family="DejaVu Sans">%s</text>'
                     % (width + 42, legend_y + 4, layer))
        legend_y += 16
    lines.append('<rect x="%.1f" y="%d" width="8" height="8" fill="#17becf" stroke="black"/>' % (width + 15, legend_y))
    lines.append('<text x="%.1f" y="%d" font-size="11" font-family="DejaVu Sans">used spare</text>' % (width + 30, legend_y + 8))
    legend_y += 16
    lines.append('<rect x="%.1f" y="%d" width="8" height="8" fill="none" stroke="black"/>' % (width + 15, legend_y))
    lines.append('<text x="%.1f" y="%d" font-size="11" font-family="DejaVu Sans">base pin moved</text>' % (width + 30, legend_y + 8))
    legend_y += 24
    lines.append('<text x="%.1f" y="%d" font-size="11" font-family="DejaVu Sans">%d nets, %.0f x %.0f um</text>'
                 % (width + 15, legend_y, len(nets), right - left, top - bottom))
    lines.append("</svg>")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("draw_eco: %d spares, %d moved cells, %d wire segments of %d nets, written to %s"
          % (len(spares), len(moved), len(wires), len(nets), arguments.output))


if __name__ == "__main__":
    main()
