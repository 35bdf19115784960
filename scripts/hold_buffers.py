#!/usr/bin/env python3
"""Tables of the top's hold buffers from the files that scripts/hold_buffers.tcl writes."""

import argparse
import csv
import pathlib
import statistics
import sys

GROUPS = ["mc_rd_resp", "np", "apb", "scan_in", "other_input", "outputs", "partition", "register"]
STAGES = [("cts", "tree"), ("route", "global route"), ("eco", "eco")]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def group_of(row):
    """The input group of a buffer's worst hold path, or what it serves otherwise."""
    if row["group"] != "register":
        return row["group"]
    if "/" not in row["end"]:
        return "outputs"
    if row["start"].startswith("u_port"):
        return "partition"
    return "register"


def buffers(folder, corner):
    """Hold buffers with their group, from the functional mode or else the shift mode."""
    func = {row["instance"]: row for row in read_tsv(folder / f"buffers_{corner}_func.tsv")}
    shift = {row["instance"]: row for row in read_tsv(folder / f"buffers_{corner}_shift.tsv")}
    if set(func) != set(shift):
        sys.exit("hold_buffers: the two modes list different hold buffers")
    table = {}
    for name, row in func.items():
        if row["group"] == "none":
            row = shift[name]
        if row["group"] == "none":
            sys.exit(f"hold_buffers: {name} lies on no hold path in either mode")
        table[name] = dict(row, group=group_of(row))
    return table


def stages(folder, names):
    """Stage that inserted each hold buffer, from the names each stage's database holds."""
    seen = set()
    inserted = {}
    for stage, label in STAGES:
        path = folder / f"names_{stage}.txt"
        current = {line.split()[0] for line in path.read_text().splitlines() if line.strip()}
        for name in current - seen:
            inserted[name] = label
        seen = current
    if seen != set(names):
        sys.exit(f"hold_buffers: the ECO stage's database holds {len(seen)} hold buffers and the routed top {len(names)}")
    missing = set(names) - set(inserted)
    if missing:
        sys.exit(f"hold_buffers: {len(missing)} routed hold buffers are in no stage's list, such as {sorted(missing)[0]}")
    return inserted


def power(path, names):
    """Power of each hold buffer and of the whole top, in mW, from sign-off's power check."""
    total = 0.0
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts = float(row["total_w"])
            total += watts
            if row["instance"] in names:
                found[row["instance"]] = watts * 1e3
    missing = set(names) - set(found)
    if missing:
        sys.exit(f"hold_buffers: {len(missing)} hold buffers have no power, such as {sorted(missing)[0]}")
    return found, total * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--power", help="instance power table of sign-off's power check; without it power is not given")
    parser.add_argument("--label", required=True, help="layout that the files were read from")
    args = parser.parse_args()

    table = buffers(args.dir, "FF")
    inserted = stages(args.dir, table)
    if args.power:
        watts, total_power = power(args.power, table)
    else:
        watts, total_power = None, None
    cells_line = (args.dir / "cells_FF_func.txt").read_text().split()
    cell_count, cell_area = int(cells_line[2]), float(cells_line[4])

    print(f"Hold buffers of {args.label}")
    print()
    print(f"standard cells of the top (fill and taps left out): {cell_count}, {cell_area:.1f} um2")
    if watts is None:
        print("power of the top: not measured for this layout")
    else:
        print(f"power of the top's standard cells from sign-off's power check: {total_power:.2f} mW")
    print()
    header = f"{'group':12} {'stage':13} {'count':>6} {'area um2':>9} {'area %':>7} {'power uW':>9} {'power %':>8}"
    print(header)
    for group in GROUPS + ["all"]:
        for _, stage in STAGES + [("", "all")]:
            names = [name for name, row in table.items()
                     if (group == "all" or row["group"] == group) and (stage == "all" or inserted[name] == stage)]
            if not names and stage != "all":
                continue
            area = sum(float(table[name]["area_um2"]) for name in names)
            if watts is None:
                power_text = f"{'-':>9} {'-':>8}"
            else:
                used = sum(watts[name] for name in names)
                power_text = f"{1e3 * used:9.1f} {100 * used / total_power:8.3f}"
            print(f"{group:12} {stage:13} {len(names):6d} {area:9.2f} {100 * area / cell_area:7.2f} {power_text}")
    print()
    masters = {}
    for row in table.values():
        masters[row["master"]] = masters.get(row["master"], 0) + 1
    print("cells: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print()

    for corner in ["FF", "SS"]:
        for mode in ["func", "shift"]:
            print(f"Worst bit of each input group at {corner}, {mode} mode, ps")
            terms = read_tsv(args.dir / f"terms_{corner}_{mode}.tsv")
            keys = ["launch", "capture", "hold_time", "uncertainty", "port", "other_cells", "other_wires",
                    "hold_cells", "hold_wires", "slack", "slack_without", "hold_count"]
            print(f"{'group':11} {'end':45} " + " ".join(f"{key:>13}" for key in keys))
            for row in terms:
                for key in keys:
                    try:
                        float(row[key])
                    except (TypeError, ValueError):
                        sys.exit(f"hold_buffers: no {key} for {row['group']} at {corner} in {mode} mode")
                print(f"{row['group']:11} {row['end']:45} " + " ".join(f"{row[key]:>13}" for key in keys))
            print()

    print("Capture registers against their pins at FF (register origin less pin centre), um")
    places = read_tsv(args.dir / "places_FF_func.tsv")
    for group in GROUPS:
        chosen = [row for row in places if row["group"] == group]
        if not chosen:
            continue
        for axis in ["dx_um", "dy_um"]:
            values = [abs(float(row[axis])) for row in chosen]
            print(f"{group:11} {axis[:2]} registers {len(values):4d} median {statistics.median(values):7.1f} "
                  f"max {max(values):7.1f}")
    print()

    gap = [row for row in read_tsv(args.dir / "gap_FF_func.tsv") if "/" in row["endpoint"]]
    print("Hold slack of the flow's estimates and extraction less sign-off's, register and macro ends at FF, ps")
    for bound in [10, 20, 30]:
        chosen = [row for row in gap if float(row["extracted"]) < bound]
        for estimate in ["placement", "global_route", "flow_extracted"]:
            values = sorted(float(row[estimate]) - float(row["extracted"]) for row in chosen)
            if not values:
                continue
            print(f"extracted under {bound:2d} ps, {estimate:12}: {len(values):5d} ends, median {statistics.median(values):5.1f}, "
                  f"99th percentile {values[int(0.99 * (len(values) - 1))]:5.1f}, most {values[-1]:5.1f}")

if __name__ == "__main__":
    main()
