#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def window_index(gds):
    """Grid position of a clipped window. The die is cut into a grid of windows of about 10 um.
    Shapes that cross the window's edge are kept whole, so each layer's bounding box holds the
    window, and layers with rails, straps or the outline reach far past it. The window is the
    grid cell whose centre the most layer boxes hold, the smallest boxes deciding a tie."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    die = top.dbbox()
    columns = round(die.width() / WINDOW_UM)
    rows = round(die.height() / WINDOW_UM)
    step_x = die.width() / columns
    step_y = die.height() / rows
    boxes = []
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if not box.empty():
            boxes.append(box)
    best = None
    for column in range(columns):
        for row in range(rows):
            center = db.DPoint((column + 0.5) * step_x, (row + 0.5) * step_y)
            holding = [box.area() for box in boxes if box.contains(center)]
            score = (len(holding), -sum(sorted(holding)[:3]))
            if best is None or score > best[0]:
                best = (score, (column, row))
    if best is None or best[0][0] == 0:
        raise ValueError(f"{gds}: no window found")
    return best[1]


def judged(run):
    """Markers that the command judged, and those of the rules that stock blocks break too."""
    report = run / "report.json"
    if not report.is_file():
        raise ValueError(f"missing {report}")
    check = json.loads(report.read_text())["checks"].get("drc")
    if not check or "figures" not in check:
        raise ValueError(f"{report} has no drc figures")
    figures = check["figures"]
    return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path, help="output folders of sign-off runs with drc")
    parser.add_argument("--cells", nargs=2, type=Path, metavar=("DEF", "CHANGES"),
                        help="a final DEF and an ECO's list of changes: count its added cells in judged windows")
    parser.add_argument("--nets", nargs=2, type=Path, metavar=("DEF", "NETS"),
                        help="a final DEF and a list of net names, one a line: the windows their wiring crosses")
    args = parser.parse_args()

    seen = set()
    failed = 0
    for run in args.runs:
        try:
            status, violations, stock = judged(run)
            windows = sorted((run / "drc").glob("window*.gds"))
            if not windows:
                raise ValueError(f"no windows in {run / 'drc'}")
            indices = {window_index(gds) for gds in windows}
        except ValueError as error:
            print(f"FAIL {error}")
            failed = 1
            continue
        new = len(indices - seen)
        seen |= indices
        print(f"{run}: drc {status}, {len(indices)} windows, {new} not judged by an earlier run, "
              f"{violations} judged markers, {stock} stock markers not judged")
        if status != "pass" or violations:
            failed = 1
    print(f"distinct windows judged: {len(seen)}")
    if args.cells:
        inside, cells = added_cells_judged(*args.cells, seen)
        print(f"added cells in judged windows: {inside} of {cells}")
        if cells == 0:
            print(f"FAIL no added cell of {args.cells[1]} found in {args.cells[0]}")
            failed = 1
    if args.nets:
        failed |= nets_judged(*args.nets, seen)
    return failed


def added_cells_judged(def_path, changes_path, seen):
    """Added cells of an ECO whose place lies in a judged window, on the grid of window_index."""
    added = {line.split()[1] for line in changes_path.read_text().splitlines() if line.startswith("added ")}
    text = def_path.read_text()
    units, x0, y0, step_x, step_y, columns, rows = def_grid(text)
    pattern = re.compile(r"^\s*- (\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.MULTILINE)
    inside = 0
    cells = 0
    for name, x, y in pattern.findall(text):
        if name.replace("\\", "") not in added:
            continue
        cells += 1
        window = (int((float(x) / units - x0) / step_x), int((float(y) / units - y0) / step_y))
        inside += window in seen
    return inside, cells


def def_grid(text):
    """DEF units per um, die origin in um, window steps in um and the grid size, as window_index cuts it."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    columns = round((x1 - x0) / WINDOW_UM)
    rows = round((y1 - y0) / WINDOW_UM)
    return units, x0, y0, (x1 - x0) / columns, (y1 - y0) / rows, columns, rows


def unescape(name):
    return name.replace("\\", "")


def net_statements(text, wanted):
    """Text of each wanted net's statement in the NETS section, by unescaped name."""
    section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError("no NETS section")
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", section.group(1), re.MULTILINE | re.DOTALL):
        name = unescape(match.group(1))
        if name in wanted:
            found[name] = match.group(2)
    return found


def wiring_boxes(statement):
    """Boxes in DEF units of a net's routed wiring: each segment from point to point, each via at
    its point and each RECT patch around the point before it. VIRTUAL points are jumps, not wires."""
    tokens = re.findall(r"[()]|[^\s()]+", statement)
    boxes = []
    wiring = False
    index = 0
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            wiring = index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if wiring:
                point = None
                index += 1
            continue
        if not wiring or token == ";":
            index += 1
            continue
        if token == "NEW":
            point = None
            index += 2
        elif token == "RECT":
            close = tokens.index(")", index)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
            boxes.append((point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            index = close + 1
        elif token in ("(", "VIRTUAL"):
            jump = token == "VIRTUAL"
            if jump:
                index += 1
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            current = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            start = current if point is None or jump else point
            boxes.append((min(start[0], current[0]), min(start[1], current[1]),
                          max(start[0], current[0]), max(start[1], current[1])))
            point = current
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            if point is not None and token != "TAPER":
                boxes.append(point + point)
            index += 1
    return boxes


def nets_judged(def_path, nets_path, seen):
    """Windows that each listed net's wiring crosses, on the grid of window_index, and those of
    them that a given run judged. A net missing from the DEF or without wiring fails."""
    wanted = []
    for line in nets_path.read_text().splitlines():
        name = unescape(line.strip())
        if name and not name.startswith("#") and name not in wanted:
            wanted.append(name)
    if not wanted:
        print(f"FAIL no net names in {nets_path}")
        return 1
    text = def_path.read_text()
    units, x0, y0, step_x, step_y, columns, rows = def_grid(text)
    try:
        statements = net_statements(text, set(wanted))
    except ValueError as error:
        print(f"FAIL {def_path}: {error}")
        return 1

    failed = 0
    crossed = set()
    for name in wanted:
        if name not in statements:
            print(f"FAIL net {name} not found in {def_path}")
            failed = 1
            continue
        boxes = wiring_boxes(statements[name])
        if not boxes:
            print(f"FAIL net {name} has no wiring in {def_path}")
            failed = 1
            continue
        windows = set()
        for left, bottom, right, top in boxes:
            first_column, last_column = (min(max(int((value / units - x0) / step_x), 0), columns - 1)
                                         for value in (left, right))
            first_row, last_row = (min(max(int((value / units - y0) / step_y), 0), rows - 1) for value in (bottom, top))
            windows.update((column, row) for column in range(first_column, last_column + 1)
                           for row in range(first_row, last_row + 1))
        crossed |= windows
        inside = sorted(windows & seen)
        print(f"net {name}: {len(windows)} windows crossed, {len(inside)} judged; "
              f"crossed {format_windows(windows)}; judged {format_windows(inside)}")

    missing = sorted(crossed - seen)
    print(f"windows crossed by the rerouted nets: {len(crossed)}, judged: {len(crossed & seen)}")
    print(f"windows not judged: {format_windows(missing)}")
    return failed


def format_windows(windows):
    return " ".join(f"({column},{row})" for column, row in sorted(windows)) or "none"


if __name__ == "__main__":
    sys.exit(main())
