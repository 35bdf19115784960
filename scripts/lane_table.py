#!/usr/bin/env python3
"""Lane pin order and skew table for the fabric chiplet team, from the flat lane-skew reports."""

import argparse
import pathlib
import re
import sys

PORTS = 4
LANES = 4
WINDOW = 25.0
SPREAD_LIMIT = 150.0
CORNERS = ("SS", "FF")


def lane_pins(port, lane):
    """The 19 pins of one lane, from west to east."""
    low = 16 * lane
    return ([f"fab_tx_data_{port}[{bit}]" for bit in range(low, low + 8)]
            + [f"fab_tx_frame_{port}[{lane}]", f"fab_tx_lane_clk_{port}[{lane}]", f"fab_tx_parity_{port}[{lane}]"]
            + [f"fab_tx_data_{port}[{bit}]" for bit in range(low + 8, low + 16)])


def read_pins(path):
    """Layer, centre and lowest edge of every placed pin in the DEF, in um."""
    scale = None
    statements = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if inside:
                statements.append(line)
    if scale is None or not statements:
        sys.exit(f"lane table: FAIL, {path} has no units or no PINS section")
    pins = {}
    for statement in "".join(statements).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not (name and layer and place):
            continue
        if place.group(3) != "N":
            sys.exit(f"lane table: FAIL, pin {name.group(1)} is placed {place.group(3)}, not N")
        x, y = int(place.group(1)), int(place.group(2))
        low_x, low_y, high_x, high_y = (int(value) for value in layer.groups()[1:])
        pins[name.group(1)] = {
            "layer": layer.group(1),
            "x": (x + (low_x + high_x) / 2) / scale,
            "bottom": (y + low_y) / scale,
        }
    return pins


def read_report(path, corner):
    """Skew of every lane and the lane-to-lane spread of every port, from one flat lane-skew report."""
    text = pathlib.Path(path).read_text()
    if not re.match(rf"Lane skew of \S+ at {corner}, ", text):
        sys.exit(f"lane table: FAIL, {path} is not a flat lane-skew report at {corner}")
    lanes = {}
    row = re.compile(r"^(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(pass|FAIL)$")
    for line in text.splitlines():
        match = row.match(line)
        if not match:
            continue
        port, lane = int(match.group(1)), int(match.group(2))
        values = [float(value) for value in match.group(3, 4, 5, 6, 7)]
        if (port, lane) in lanes:
            sys.exit(f"lane table: FAIL, {path} gives port {port} lane {lane} twice")
        lanes[(port, lane)] = {"clock": values[0], "early": values[1:3], "late": values[3:5], "result": match.group(9)}
    spreads = {}
    for match in re.finditer(rf"^lane to lane of port (\d+) at {corner}: (-?[\d.]+) ps \(limit \d+\)  (pass|FAIL)$", text, re.M):
        spreads[int(match.group(1))] = (float(match.group(2)), match.group(3))
    wanted = {(port, lane) for port in range(PORTS) for lane in range(LANES)}
    if set(lanes) != wanted or set(spreads) != set(range(PORTS)):
        sys.exit(f"lane table: FAIL, {path} covers {len(lanes)} of {len(wanted)} lanes and {len(spreads)} of {PORTS} ports")
    return lanes, spreads


def worst(pair):
    """The signed value of larger magnitude."""
    return max(pair, key=abs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", action="append", required=True, help="CORNER=PATH, for SS and FF")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--target", required=True, help="make target named in the first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = dict(entry.split("=", 1) for entry in args.report)
    if sorted(reports) != sorted(CORNERS):
        sys.exit(f"lane table: FAIL, reports for {' '.join(sorted(reports))}, wanted {' '.join(CORNERS)}")
    measured = {corner: read_report(reports[corner], corner) for corner in CORNERS}
    pins = read_pins(args.def_path)

    # Pins of every lane, on the south edge and in the documented order
    order = {}
    problems = []
    for port in range(PORTS):
        for lane in range(LANES):
            names = lane_pins(port, lane)
            missing = [name for name in names if name not in pins]
            if missing:
                problems.append(f"port {port} lane {lane}: {', '.join(missing)} not in the DEF")
                continue
            off_edge = [name for name in names if abs(pins[name]["bottom"]) > 1e-6]
            if off_edge:
                problems.append(f"port {port} lane {lane}: {', '.join(off_edge)} not on the south edge")
            placed = sorted(names, key=lambda name: pins[name]["x"])
            if placed != names:
                problems.append(f"port {port} lane {lane}: west to east {' '.join(placed)}")
            order[(port, lane)] = placed
    if problems:
        sys.exit("lane table: FAIL\n" + "\n".join(problems))

    lines = [
        f".. Generated by make {args.target} (scripts/lane_table.py) from the layout of commit {args.commit}.",
        "",
        "Lane pins and skew",
        "------------------",
        "",
        f"These figures were measured on the routed layout of commit {args.commit}, with the top and its four",
        "partitions read flat from both levels' netlists and parasitics. Skew is a data pin's arrival less",
        "the rising arrival of its lane clock at the top's pins, on both data edges, without derates or",
        "uncertainty. The early side compares the early arrivals of data and clock, and the late side the",
        "late ones, so the clock path that both share inside the partition cancels. Each figure is the",
        "worst of the lane's 16 data bits, frame marker and parity, and a negative skew means that the",
        f"data leaves ahead of its clock. The window is {WINDOW:.0f} ps either way, and the lane clocks of a",
        f"port must lie within {SPREAD_LIMIT:.0f} ps of each other.",
        "",
        ".. csv-table:: Worst data-to-clock skew in ps",
        '   :header: "port", "lane", ' + ", ".join(f'"{corner} {side}"' for corner in CORNERS for side in ("early", "late"))
        + ', "result"',
        "",
    ]
    for port in range(PORTS):
        for lane in range(LANES):
            cells = [str(port), str(lane)]
            results = set()
            for corner in CORNERS:
                entry = measured[corner][0][(port, lane)]
                cells += [f"{worst(entry[side]):+.1f}" for side in ("early", "late")]
                results.add(entry["result"])
            cells.append("pass" if results == {"pass"} else "FAIL")
            lines.append("   " + ", ".join(cells))
    lines += [
        "",
        f".. csv-table:: Lane to lane, the spread of a port's four lane clocks in ps (limit {SPREAD_LIMIT:.0f})",
        '   :header: "port", ' + ", ".join(f'"{corner}"' for corner in CORNERS) + ', "result"',
        "",
    ]
    for port in range(PORTS):
        cells = [str(port)]
        results = set()
        for corner in CORNERS:
            spread, result = measured[corner][1][port]
            cells.append(f"{spread:.1f}")
            results.add(result)
        cells.append("pass" if results == {"pass"} else "FAIL")
        lines.append("   " + ", ".join(cells))

    layers = sorted({pins[name]["layer"] for names in order.values() for name in names})
    lines += [
        "",
        "Each port's lane pins lie on the south edge, on " + " and ".join(layers) + ", from west to east as",
        "listed below. The position x is the pin's centre in um from the top's west edge.",
    ]
    for port in range(PORTS):
        lines += [
            "",
            f".. csv-table:: Port {port}, west to east",
            '   :header: "lane", "pin", "x (um)"',
            "   :widths: 10, 50, 20",
            "",
        ]
        for lane in range(LANES):
            for name in order[(port, lane)]:
                lines.append(f'   {lane}, ``{name}``, {pins[name]["x"]:.3f}')
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    misses = sum(entry["result"] != "pass" for corner in CORNERS for entry in measured[corner][0].values())
    misses += sum(result != "pass" for corner in CORNERS for _, result in measured[corner][1].values())
    print(f"lane table: {args.out}, {PORTS * LANES} lanes at {' and '.join(CORNERS)}, layout of {args.commit}")
    if misses:
        sys.exit(f"lane table: FAIL, {misses} results miss their limits")


if __name__ == "__main__":
    main()
