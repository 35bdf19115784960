#!/usr/bin/env python3
"""Fail when a layout's GDS has shapes outside the die area of its DEF."""
import argparse
import re
import sys

import klayout.db as kdb


def die_area(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    break
                return [int(value) / units for value in match.groups()]
    sys.exit(f"FAIL  {def_path}: no UNITS or rectangular DIEAREA line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=2, action="append", required=True,
                        metavar=("GDS", "DEF"))
    args = parser.parse_args()

    failed = False
    for gds, def_path in args.layout:
        left, bottom, right, top = die_area(def_path)
        layout = kdb.Layout()
        layout.read(gds)
        cells = layout.top_cells()
        if len(cells) != 1:
            print(f"FAIL  {gds}: {len(cells)} top cells")
            failed = True
            continue
        cell = cells[0]
        outside = []
        for index in layout.layer_indexes():
            box = kdb.Region(cell.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if box.empty():
                continue
            if (box.left < left - 1e-6 or box.bottom < bottom - 1e-6
                    or box.right > right + 1e-6 or box.top > top + 1e-6):
                outside.append(f"{layout.get_info(index)} {box}")
        extent = cell.dbbox()
        if outside:
            failed = True
            print(f"FAIL  {cell.name}: shapes outside the die ({left} {bottom} {right} {top}) "
                  f"on {len(outside)} layers")
            for line in outside:
                print(f"        {line}")
        else:
            print(f"pass  {cell.name}: every shape inside the die ({left} {bottom} {right} {top}), "
                  f"extent {extent}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
