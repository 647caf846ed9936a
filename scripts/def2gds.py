#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS, cells drawn by their own layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layout of cells, read in order")
    parser.add_argument("--layers", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--black-box", action="append", default=["fakeram*"],
                        help="macros with no layout, streamed as empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # design from the DEF, with the LEF views of its cells
    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    # the reader takes relative LEF paths from the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    macros = macro_names(args.lef) & used

    # cell layouts replace the LEF views of the same name
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(path, replace)

    missing = []
    for name in sorted(macros - drawn):
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            layout.cell(name).clear()
            print(f"def2gds: {name} has no layout and is streamed as an empty cell")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"def2gds: no layout for {' '.join(missing)}")

    # the DEF's pins stand on the pin datatype alone, so each is drawn on its metal too, where the wires of a
    # parent level and the rule deck look for it
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal).insert(shape)
                pins += 1
    print(f"def2gds: {pins} pin shapes drawn on their metal")

    # only the design and the cells under it are written, without time stamps, so that a layout built again gives
    # the same file and the partition's GDS stays the one that its own sign-off run judged
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"def2gds: {top.name} with {len(top.called_cells())} cells under it written to {args.out}")


if __name__ == "__main__":
    main()
