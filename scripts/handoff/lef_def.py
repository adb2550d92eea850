import re
import sys

# Boxes are (x0, y0, x1, y1) in database units.

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (units and design and die):
        sys.exit(f"{path}: no UNITS, DESIGN or rectangular DIEAREA")
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins_section:
        sys.exit(f"{path}: no PINS section")

    pins = {}
    for entry in pins_section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layers and not place:
                sys.exit(f"{path}: pin {name} has shapes but no place")
            for layer, *corners in layers:
                x0, y0, x1, y1 = map(int, corners)
                px, py, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                turn = ORIENTATIONS[orientation]
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                shapes.append((layer, box(ax + px, ay + py, bx + px, by + py)))
        pins[name] = sorted(shapes)

    blockages = {}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for layer, rest in re.findall(r"- LAYER (\S+)([^;]*);", section.group(1)):
            for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest):
                blockages.setdefault(layer, []).append(box(*map(int, corners)))

    return {
        "units": int(units.group(1)),
        "design": design.group(1),
        "die": box(*map(int, die.groups())),
        "pins": pins,
        "blockages": blockages,
    }


def read_lef(path, units):
    def dbu(value):
        return int(round(float(value) * units))

    lines = open(path).read().split("\n")
    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = {}
    current_pin = None
    in_obs = False
    layer = None
    for raw in lines:
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                sys.exit(f"{path}: more than one MACRO")
            macro = words[1]
        elif keyword == "SIZE" and macro and current_pin is None and not in_obs:
            size = (dbu(words[1]), dbu(words[3]))
        elif keyword == "ORIGIN" and macro:
            origin = (dbu(words[1]), dbu(words[2]))
        elif keyword == "PIN":
            current_pin = words[1]
            pins[current_pin] = []
            layer = None
        elif keyword == "END" and current_pin is not None and len(words) > 1 and words[1] == current_pin:
            current_pin = None
        elif keyword == "OBS":
            in_obs = True
            layer = None
        elif keyword == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            x0, y0, x1, y1 = (dbu(value) for value in values[-4:])
            shape = box(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
            if current_pin is not None:
                pins[current_pin].append((layer, shape))
            elif in_obs:
                obstructions.setdefault(layer, []).append(shape)
        elif keyword in ("POLYGON", "PATH") and (current_pin is not None or in_obs):
            sys.exit(f"{path}: {keyword} shapes are not read here")
    if macro is None or size is None:
        sys.exit(f"{path}: no MACRO with a SIZE")
    return {
        "macro": macro,
        "size": size,
        "pins": {name: sorted(shapes) for name, shapes in pins.items()},
        "obstructions": obstructions,
    }


def subtract(outer, holes):
    """Boxes that cover outer less the holes, row band by row band."""
    x0, y0, x1, y1 = outer
    cuts = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    result = []
    for low, high in zip(cuts, cuts[1:]):
        covered = sorted((max(h[0], x0), min(h[2], x1)) for h in holes if h[1] < high and h[3] > low and h[0] < x1 and h[2] > x0)
        start = x0
        for left, right in covered:
            if left > start:
                result.append((start, low, left, high))
            start = max(start, right)
        if start < x1:
            result.append((start, low, x1, high))
    return result


def union_area(boxes):
    area = 0
    cuts = sorted({y for b in boxes for y in (b[1], b[3])})
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((b[0], b[2]) for b in boxes if b[1] < high and b[3] > low)
        covered = 0
        end = None
        for left, right in spans:
            if end is None or left > end:
                covered += right - left
                end = right
            elif right > end:
                covered += right - end
                end = right
        area += covered * (high - low)
    return area


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]
