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
    return failed


def added_cells_judged(def_path, changes_path, seen):
    """Added cells of an ECO whose place lies in a judged window, on the grid of window_index."""
    added = {line.split()[1] for line in changes_path.read_text().splitlines() if line.startswith("added ")}
    text = def_path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    columns = round((x1 - x0) / WINDOW_UM)
    rows = round((y1 - y0) / WINDOW_UM)
    step_x = (x1 - x0) / columns
    step_y = (y1 - y0) / rows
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


if __name__ == "__main__":
    sys.exit(main())
