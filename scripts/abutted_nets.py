#!/usr/bin/env python3
"""Nets of the top without parasitics must be abutted pin pairs with no wire."""

import argparse
import pathlib
import re
import sys

from check_floorplan import Results

PARTITION = "tm_port"


def read_lef_pins(path, macro_name):
    """Pin shapes of one macro: name -> list of (layer, x0, y0, x1, y1)."""
    text = pathlib.Path(path).read_text()
    macro = re.search(rf"^MACRO {macro_name}\b(.*?)^END {macro_name}", text, re.S | re.M)
    if not macro:
        return None
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(1), re.S | re.M):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(v) for v in words[1:5])))
        pins[pin.group(1)] = shapes
    return pins


def read_def(path):
    """Scale, partition placements, port shapes and nets of the top's DEF."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    partitions = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(rf"^\s*- (\S+) {PARTITION} .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                             components.group(1), re.M):
        partitions[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4))

    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        name = re.search(r"^\s*- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not name:
            continue
        if not (layer and place) or place.group(3) != "N":
            ports[name.group(1)] = None
            continue
        x, y = int(place.group(1)), int(place.group(2))
        box = [int(v) for v in layer.groups()[1:]]
        ports[name.group(1)] = (layer.group(1), (x + box[0]) / scale, (y + box[1]) / scale,
                                (x + box[2]) / scale, (y + box[3]) / scale)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        name = re.search(r"^\s*- (\S+)", statement)
        if not name:
            continue
        head = statement.split("+", 1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name.group(1)] = {"connections": connections, "routed": "ROUTED" in statement}
    return partitions, ports, nets


def read_spef_nets(path):
    text = pathlib.Path(path).read_text()
    names = {}
    name_map = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
    if name_map:
        for line in name_map.group(1).splitlines():
            words = line.split()
            if len(words) == 2:
                names[words[0]] = words[1]
    nets = set()
    for match in re.finditer(r"^\*D_NET (\S+)", text, re.M):
        nets.add(names.get(match.group(1), match.group(1)).replace("\\", ""))
    return nets


def placed_pin(shape, placement):
    layer, x0, y0, x1, y1 = shape
    x, y, orient = placement
    if orient != "N":
        return None
    return (layer, x + x0, y + y0, x + x1, y + y1)


def overlap(first, second):
    return (first[0] == second[0] and first[1] < second[3] and second[1] < first[3]
            and first[2] < second[4] and second[2] < first[4])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--spef", required=True, help="the top's extracted parasitics")
    parser.add_argument("--block-lef", required=True, help="the partition's LEF")
    args = parser.parse_args()

    missing = [p for p in (args.def_path, args.spef, args.block_lef) if not pathlib.Path(p).is_file()]
    if missing:
        print(f"FAIL  inputs missing: {' '.join(missing)}")
        return 1

    results = Results()
    pins = read_lef_pins(args.block_lef, PARTITION)
    partitions, ports, nets = read_def(args.def_path)
    extracted = read_spef_nets(args.spef)
    results.check("layouts read", bool(pins) and len(partitions) == 4 and bool(nets) and bool(extracted),
                  f"{len(pins or {})} partition pins, {len(partitions)} partitions, {len(nets)} nets, "
                  f"{len(extracted)} extracted nets")
    if results.failures:
        return 1

    loaded = [name for name, net in nets.items() if len(net["connections"]) >= 2]
    bare = [name for name in loaded if name.replace("\\", "") not in extracted]
    faults = []
    for name in bare:
        net = nets[name]
        port_names = [pin for inst, pin in net["connections"] if inst == "PIN"]
        block_pins = [(inst, pin) for inst, pin in net["connections"] if inst in partitions]
        if net["routed"] or len(port_names) != 1 or len(block_pins) != 1 or len(net["connections"]) != 2:
            faults.append(f"{name} (wired or not one port and one partition pin)")
            continue
        port = ports.get(port_names[0])
        inst, pin = block_pins[0]
        shapes = [placed_pin(shape, partitions[inst]) for shape in pins.get(pin, [])]
        if port is None or not any(shape and overlap(port, shape) for shape in shapes):
            faults.append(f"{name} (port shape does not lie on {inst}/{pin})")
    results.check("every loaded net without parasitics is a port abutting its partition's pin, with no wire",
                  not faults, f"{len(bare)} of {len(loaded)} loaded nets without parasitics"
                  + (f"; not abutted: {', '.join(faults[:5])}" + (" and more" if len(faults) > 5 else "")
                     if faults else ""))
    print(f"abutted nets: {results.failures} checks failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
