#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

METAL = re.compile(r"^(M[1-9]|V[1-8])$", re.IGNORECASE)


def layer_names(tech):
    """Names by (layer, datatype): the layer properties of the kit first, then the layer map
    that the technology gives the DEF reader."""
    root = ElementTree.parse(tech).getroot()
    names = {}
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        names[(int(layer), int(datatype))] = name
    properties = root.findtext("layer-properties_file")
    if not properties:
        raise ValueError(f"{tech} names no layer properties file")
    for entry in ElementTree.parse(Path(tech).parent / properties.strip()).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise ValueError(f"no layer names in {tech}")
    return names


def is_metal(name):
    return bool(METAL.match(re.split(r"[ .]", name)[0]))


def read_stream(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ValueError(f"{path}: cannot be read ({str(error).splitlines()[0]})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, expected one")
    if top_name and tops[0].name != top_name:
        raise ValueError(f"{path}: top cell is {tops[0].name}, not {top_name}")
    return layout


def die_box(layout, names):
    """Box of the die outline layer, or of the top cell where the stream has no outline."""
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if names.get((info.layer, info.datatype)) == "DIEAREA" and not top.bbox(index).empty():
            return top.dbbox(index)
    return top.dbbox()


def layers_below(layout, cell_index):
    cell = layout.cell(cell_index)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def hierarchy_differences(old, new):
    """Where the streams can differ, layer by layer. Shapes and cell references found in one
    stream only give boxes in the top cell. A layer that some other cell changes is marked for
    a full XOR, and a layer in neither set is identical cell by cell."""
    diff = db.LayoutDiff()
    top = old.top_cell().name
    where = {}
    boxes = {}
    everywhere = set()
    references = []

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def shape_only(shape, property_id):
        if where["cell"] == top:
            boxes.setdefault(where["layer"], []).append(shape.bbox())
        else:
            everywhere.add(where["layer"])

    def reference_only(side, layout):
        def record(array, property_id):
            layers = layers_below(layout, array.cell_index)
            if where["cell"] == top:
                for key in layers:
                    boxes.setdefault(key, []).append(array.bbox(layout))
            else:
                everywhere.update(layers)
            references.append((side, where["cell"], layout.cell(array.cell_index).name, array.trans))
        return record

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "edge", "edge_pair", "text"):
        setattr(diff, f"on_{kind}_in_a_only", shape_only)
        setattr(diff, f"on_{kind}_in_b_only", shape_only)
    diff.on_instance_in_a_only = reference_only("old", old)
    diff.on_instance_in_b_only = reference_only("new", new)
    diff.on_layer_in_a_only = lambda info: everywhere.add((info.layer, info.datatype))
    diff.on_layer_in_b_only = lambda info: everywhere.add((info.layer, info.datatype))

    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextOrientation
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts)
    diff.compare(old, new, flags)
    return everywhere, boxes, references


def layer_shapes(layout, key, clip, store):
    """Polygons and texts of one layer, flat inside the clip region or deep over the die."""
    index = layout.find_layer(*key)
    texts = Counter()
    if index is None:
        return db.Region(), texts
    top = layout.top_cell()
    if clip is None:
        region = db.Region(top.begin_shapes_rec(index), store)
        shapes = top.begin_shapes_rec(index)
    else:
        region = db.Region(db.RecursiveShapeIterator(layout, top, index, clip, False)) & clip
        shapes = db.RecursiveShapeIterator(layout, top, index, clip, False)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return region, texts


def xor_layer(old, new, key, boxes, store):
    """XOR area in um2, polygon count and box of the difference, and texts in one stream only.
    With boxes given, both streams are cut to them first, because every shape or reference
    in one stream only lies inside them and nothing outside can differ."""
    clip = None
    if boxes is not None:
        clip = db.Region()
        for box in boxes:
            clip.insert(box.enlarged(1, 1))
        clip.merge()
    old_region, old_texts = layer_shapes(old, key, clip, store)
    new_region, new_texts = layer_shapes(new, key, clip, store)
    difference = old_region ^ new_region
    difference.flatten()
    difference.merge()
    texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    area = difference.area() * old.dbu * old.dbu
    box = difference.bbox().to_dtype(old.dbu) if not difference.is_empty() else None
    return area, difference.count(), texts, box


def placement_cells(layout, names):
    """Cells that carry base layers somewhere below them (standard cells and fillers), and the
    empty cells. The macros are black boxes in the stream, so no layer would show a moved one."""
    cells = set()
    for cell in layout.each_cell():
        layers = layers_below(layout, cell.cell_index())
        if not layers or any(not is_metal(names.get(key, "")) for key in layers):
            cells.add(cell.name)
    return cells


def write_report(path, rows, header):
    with open(path, "w") as report:
        report.write("\n".join(header) + "\n\n")
        report.write(f"{'layer':<18} {'gds':<8} {'class':<6} {'status':<10} {'xor_um2':>12} {'polygons':>9} "
                     f"{'texts':>6}  {'compared':<9} difference_box_um\n")
        for row in rows:
            area = "-" if row["area"] is None else f"{row['area']:.6f}"
            report.write(f"{row['name']:<18} {row['gds']:<8} {row['class']:<6} {row['status']:<10} {area:>12} "
                         f"{row['polygons']:>9} {row['texts']:>6}  {row['method']:<9} {row['box']}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=Path, help="stream of the earlier release")
    parser.add_argument("new", type=Path, help="stream to compare against it")
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology file of the kit")
    parser.add_argument("--report", type=Path, required=True, help="text report, one row per layer")
    parser.add_argument("--top", help="required top cell name")
    parser.add_argument("--placements", action="store_true",
                        help="check the references of cells with base layers and their transforms, and XOR no layer")
    parser.add_argument("--whole-die", action="store_true",
                        help="XOR every layer over the whole die, also those that are identical cell by cell")
    parser.add_argument("--threads", type=int, default=4, help="threads of a whole-die XOR")
    args = parser.parse_args()
    start = time.time()

    # STREAMS AND DIE
    try:
        names = layer_names(args.tech)
        old = read_stream(args.old, args.top)
        new = read_stream(args.new, args.top)
    except (ValueError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL {error}")
        print("compare_masks: CHECK FAIL")
        return 1
    problems = []
    if old.top_cell().name != new.top_cell().name:
        problems.append(f"top cells differ: {old.top_cell().name} and {new.top_cell().name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        problems.append(f"database units differ: {old.dbu} and {new.dbu} um")
    old_die = die_box(old, names)
    new_die = die_box(new, names)
    if old_die != new_die:
        problems.append(f"die boxes differ: {old_die} and {new_die} um")
    print(f"read in {time.time() - start:.1f} s, top {old.top_cell().name}, die {old_die} um")

    # CELL BY CELL
    everywhere, boxes, references = hierarchy_differences(old, new)
    changed = everywhere | set(boxes)
    placed = placement_cells(old, names) | placement_cells(new, names)
    moved = [entry for entry in references if entry[2] in placed]
    for side, parent, cell, trans in moved:
        print(f"placement only in {side}: {cell} in {parent} at {trans.to_dtype(old.dbu)}")
    print(f"hierarchy compared in {time.time() - start:.1f} s: {len(references)} cell references in one stream "
          f"only, {len(moved)} of them placements, {len(changed)} layers differ cell by cell, {len(everywhere)} of "
          f"them below the top cell or in one stream only")
    if moved:
        problems.append(f"{len(moved)} placements in one stream only")

    # LAYER BY LAYER
    keys = set()
    for layout in (old, new):
        keys |= {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}
    if args.whole_die and not args.placements:
        everywhere = set(keys)
        changed = set(keys)
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(keys):
        name = names.get(key, "unmapped")
        row = {"name": name, "gds": f"{key[0]}/{key[1]}", "class": "metal" if is_metal(name) else "base",
               "status": "identical", "area": 0.0, "polygons": 0, "texts": 0, "method": "cells", "box": "-"}
        if key in changed and args.placements:
            row.update(status="changed", area=None, polygons="-", texts="-")
        elif key in changed:
            whole = key in everywhere
            area, polygons, texts, box = xor_layer(old, new, key, None if whole else boxes[key], store)
            row.update(area=area, polygons=polygons, texts=texts, method="xor" if whole else "xor-boxes")
            if polygons or texts:
                row.update(status="differing", box=str(box) if box else "texts only")
        rows.append(row)
        if row["status"] == "differing":
            print(f"{row['class']} layer {name} ({row['gds']}) differs: {area:.6f} um2, {polygons} polygons, "
                  f"{texts} texts, box {row['box']}")
    base = [row for row in rows if row["class"] == "base" and row["status"] != "identical"]
    if base:
        problems.append(f"base layers differ: {', '.join(row['name'] + ' ' + row['gds'] for row in base)}")

    # REPORT
    seconds = time.time() - start
    mode = "placements" if args.placements else "whole die" if args.whole_die else "layers"
    header = [f"old {args.old}", f"new {args.new}", f"top {old.top_cell().name}, die {old_die} um, dbu {old.dbu} um",
              f"mode {mode}, {len(keys)} layers, {seconds:.1f} s"]
    header += [f"problem: {problem}" for problem in problems]
    write_report(args.report, rows, header)
    differing = sum(row["status"] != "identical" for row in rows)
    print(f"{differing} of {len(rows)} layers differ, {len(base)} of them base layers; compared in {seconds:.1f} s; "
          f"report {args.report}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"compare_masks: CHECK {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
