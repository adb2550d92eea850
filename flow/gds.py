import os
import re
import sys

import klayout.db as db


def environment_list(name):
    return os.environ.get(name, "").split()


def main():
    top = os.environ["TOP"]
    def_file = os.environ["GDS_DEF"]
    gds_file = os.environ["GDS_OUT"]
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    # DEF WITH THE KIT'S LAYER MAP
    # The LEF files are given by absolute path, because the technology file counts its own from
    # the DEF's folder and the vias of a DEF read from elsewhere would be lost.
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in environment_list("LEF_FILES")]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    top_cell = layout.top_cell()
    if top_cell.name != top:
        sys.exit(f"gds: the DEF's top cell is {top_cell.name}, not {top}")

    # CELL LAYOUTS
    libraries = []
    for path in environment_list("CELL_GDS"):
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Each LEF macro that the DEF placed takes the kit's layout in place of its LEF view. Via cells
    # and the top stay as the DEF made them.
    macros = set()
    for path in environment_list("LEF_FILES"):
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    placed = {layout.cell(instance.cell_index).name for instance in top_cell.each_inst()}
    missing = []
    empty = []
    for name in sorted(placed & macros):
        cell = layout.cell(name)
        source = next((library.cell(name) for library in libraries if library.has_cell(name)), None)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
        elif allow_empty.match(name):
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # The stream's library and cell records carry a modification and access time. They are
    # written as zero, so that a rebuild from the same DEF gives the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    print(f"gds: {len(placed & macros)} cell types, {len(empty)} left empty ({', '.join(empty)}), "
          f"{sum(1 for _ in top_cell.each_inst())} instances, written to {gds_file}")


main()
