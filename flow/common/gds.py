#!/usr/bin/env python3
"""Streams a routed level's DEF to GDS, with each cell's own layout put in."""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                names.add(found.group(1))
    return names


def fill_cell(layout, cell, library, done):
    """Replaces a cell's LEF shapes with its layout, children first, each cell once."""
    if cell.cell_index() in done:
        return
    source = library.cell(cell.name)
    cell.clear()
    cell.copy_shapes(source)
    for instance in source.each_inst():
        child_name = library.cell(instance.cell_index).name
        child = layout.cell(child_name) or layout.create_cell(child_name)
        fill_cell(layout, child, library, done)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        cell.insert(array)
    done.add(cell.cell_index())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--empty", default="", help="cells that have no layout and stay empty (regex)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths in the technology count from the DEF's folder, which would drop
    # the vias: the LEFs are named here instead, and nothing beside the DEF is read.
    config.lef_files = [str(pathlib.Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # The first file that holds a cell gives it, so a block's copy of a kit
    # cell never stands beside the kit's own.
    library = db.Layout()
    keep_first = db.LoadLayoutOptions()
    keep_first.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        library.read(path, keep_first)

    macros = lef_macros(args.lef)
    empty = re.compile(args.empty) if args.empty else None
    done = set()
    missing = []
    emptied = []
    for cell in list(layout.each_cell()):
        if cell.name not in macros or cell.cell_index() == top.cell_index():
            continue
        if library.has_cell(cell.name):
            fill_cell(layout, cell, library, done)
        elif empty and empty.fullmatch(cell.name):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: {len(done)} cells from layouts, empty: {' '.join(sorted(emptied)) or 'none'}")


if __name__ == "__main__":
    main()
