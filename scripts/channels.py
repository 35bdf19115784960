#!/usr/bin/env python3
"""Partition utilization and the top's channels between partitions, on the routed layouts."""

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Results  # noqa: E402

PARTITION_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 12.0
PARTITION = "tm_port"
PARTITION_COUNT = 4
ROW_HEIGHT = 0.27
KIT_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_2048x39.lef",
    "lef/fakeregfile_64x64.lef",
]


def read_lef(paths):
    """Size and class of every macro."""
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS ([\w ]+?) ;", macro.group(2))
            macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return macros


def read_def(path):
    """Die, rows and placed components of a DEF."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        rows.append((x / scale, y / scale, count_x * step_x / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = {}
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = {
            "master": words[2],
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else 0.0,
            "y": int(place.group(3)) / scale if place else 0.0,
            "orient": place.group(4) if place else "N",
        }
    return die, rows, components


def check_partition(results, def_path, macros):
    die, rows, components = read_def(def_path)
    if not rows or not components:
        results.check("partition layout read", False, f"{len(rows)} rows, {len(components)} cells in {def_path}")
        return
    unknown = sorted({c["master"] for c in components.values()} - set(macros))
    results.check("partition: every master known", not unknown, " ".join(unknown[:5]))
    if unknown:
        return
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Filler and decap cells are the routed layout's own and stay out of the count
    area = 0.0
    spacer_area = 0.0
    for component in components.values():
        width, height, kind = macros[component["master"]]
        if kind == "CORE SPACER":
            spacer_area += width * height
        else:
            area += width * height
    utilization = 100 * area / core_area
    results.check(f"partition utilization {PARTITION_UTILIZATION:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points",
                  abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of {core_area:.0f} um2 (filler and decap {100 * spacer_area / core_area:.1f}%)")
    unplaced = [name for name, c in components.items() if not c["placed"]]
    results.check("partition: every cell placed", not unplaced, f"{len(unplaced)} unplaced")


def check_top(results, def_path, macros):
    die, rows, components = read_def(def_path)
    partitions = sorted((c["x"], name) for name, c in components.items() if c["master"] == PARTITION)
    results.check(f"top: {PARTITION_COUNT} partitions placed",
                  len(partitions) == PARTITION_COUNT and all(components[n]["placed"] for _, n in partitions),
                  f"{len(partitions)} in {def_path}")
    if PARTITION not in macros or len(partitions) < 2:
        results.check(f"channels between partitions at most {CHANNEL_LIMIT:.0f} um", False,
                      "no partition outline" if PARTITION not in macros else "fewer than two partitions")
        return
    width, height, kind = macros[PARTITION]
    boxes = []
    for _, name in partitions:
        component = components[name]
        across, up = (height, width) if component["orient"] in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((component["x"], component["x"] + across))
    channels = [boxes[i + 1][0] - boxes[i][1] for i in range(len(boxes) - 1)]
    results.check(f"channels between partitions at most {CHANNEL_LIMIT:.0f} um",
                  all(0 < channel <= CHANNEL_LIMIT for channel in channels),
                  " ".join(f"{channel:.3f}" for channel in channels) + " um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-lef", required=True, help="the partition's LEF")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL  FLOW_HOME is not set")
        return 1
    lefs = [pathlib.Path(flow_home) / "platforms/asap7" / lef for lef in KIT_LEFS] + [pathlib.Path(args.block_lef)]
    inputs = [pathlib.Path(args.partition_def), pathlib.Path(args.top_def)] + lefs
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"FAIL  inputs missing: {' '.join(missing)}")
        return 1

    macros = read_lef(lefs)
    results = Results()
    check_partition(results, args.partition_def, macros)
    check_top(results, args.top_def, macros)
    print(f"routed floorplan: {results.failures} checks failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
