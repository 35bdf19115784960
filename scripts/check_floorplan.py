#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import pathlib
import re
import sys
import tomllib

# Placed utilization of a partition, in percent of the core, and how far it may stray
PARTITION_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0
# Widest channel between partitions at the top, in um
CHANNEL_LIMIT = 12.0
# Longest stretch of a row without a tap, in um
TAP_REACH = 30.0
# Farthest a lane's register, or a cell after it, may stand from the lane's pin, in um
LANE_REACH = 5.0

KIT_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_2048x39.lef",
    "lef/fakeregfile_64x64.lef",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Results:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def read_settings(path):
    """Values of the `set NAME VALUE` lines of a Tcl settings file."""
    text = pathlib.Path(path).read_text()
    values = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    values[match.group(1)] = rest[1:index].split()
                    break
        else:
            values[match.group(1)] = rest.split("\n", 1)[0].split(";")[0].strip()
    return values


def read_lef(paths):
    """Macros of LEF files: size, class and pins with direction and shapes."""
    macros = {}
    sites = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for site in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", site.group(2))
            sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                shapes = []
                layer = None
                for token in re.finditer(r"LAYER (\S+)|RECT\s+([-\d. ]+);", pin.group(2)):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        shapes.append((layer, [float(v) for v in token.group(2).split()]))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "shapes": shapes,
                }
            macros[macro.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return macros, sites


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / scale for v in die.groups()]
    design["rows"] = []
    for row in re.finditer(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale,
                               int(count_x) * int(step_x) / scale))
    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else 0.0,
            "y": int(place.group(3)) / scale if place else 0.0,
            "orient": place.group(4) if place else "N",
            "halo": [int(v) / scale for v in halo.groups()] if halo else None,
        }
    design["pins"] = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pin = {"net": net.group(1) if net else words[1], "layer": None, "rect": None,
               "supply": "+ SPECIAL" in statement}
        if layer and place:
            dx, dy = int(place.group(2)), int(place.group(3))
            x1, y1, x2, y2 = [int(v) for v in layer.groups()[1:]]
            pin["layer"] = layer.group(1)
            pin["rect"] = [(dx + x1) / scale, (dy + y1) / scale, (dx + x2) / scale, (dy + y2) / scale]
        design["pins"][words[1]] = pin
    design["nets"] = {}
    for statement in statements(text, "NETS"):
        words = statement.split()
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["supply_layers"] = set()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)\b", special.group(1)))
    return design


def inside(value, low, high):
    return low - 1e-6 <= value <= high + 1e-6


def pin_side(rect, die):
    x1, y1, x2, y2 = rect
    if abs(y1 - die[1]) < 1e-3:
        return "south"
    if abs(y2 - die[3]) < 1e-3:
        return "north"
    if abs(x1 - die[0]) < 1e-3:
        return "west"
    if abs(x2 - die[2]) < 1e-3:
        return "east"
    return "inside"


def pin_center(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def box_of(component, macros):
    master = macros[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def bus_bits(design, pattern):
    return [name for name in design["pins"] if re.fullmatch(pattern, name.replace("\\", ""))]


def index_of(name):
    match = re.search(r"\[(\d+)\]$", name.replace("\\", ""))
    return int(match.group(1)) if match else 0


class Netlist:
    """Drivers and loads of the placed netlist, for clock and scan tracing."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    if design_pin_direction(design, pin, net) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(inst, pin)] = net
                master = macros.get(design["components"].get(inst, {}).get("master"))
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def through_buffers(self, net):
        """Loads of a net, also behind buffers; each net passed is listed as ("NET", name)."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.append(("NET", current))
            for inst, pin in self.design["nets"].get(current, []):
                if inst == "PIN":
                    continue
                master = self.master(inst)
                if self.is_repeater(inst) and pin == "A":
                    pending.append(self.net_of.get((inst, "Y")))
                elif master["pins"].get(pin, {}).get("direction") == "INPUT":
                    reached.append((inst, pin))
        return reached

    def is_repeater(self, inst):
        """A buffer or inverter: one input A and one output Y."""
        signals = {name: pin["direction"] for name, pin in self.master(inst)["pins"].items()
                   if name not in ("VDD", "VSS")}
        return signals == {"A": "INPUT", "Y": "OUTPUT"}

    def master(self, inst):
        return self.macros[self.design["components"][inst]["master"]]

    def single_input(self, inst):
        pins = self.master(inst)["pins"]
        if "CLK" in pins:
            return "CLK"
        inputs = [name for name, pin in pins.items()
                  if pin["direction"] == "INPUT" and name not in ("VDD", "VSS")]
        return inputs[0] if len(inputs) == 1 else None

    def clock_source(self, inst, pin="CLK"):
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            inst = driver[0]
            pin = self.single_input(inst)
            if pin is None:
                return None
        return None

    def driving_register(self, inst, pin):
        for _ in range(16):
            driver = self.driver.get(self.net_of.get((inst, pin)))
            if driver is None or driver[0] == "PIN":
                return None
            inst = driver[0]
            if "CLK" in self.master(inst)["pins"] and not self.master(inst)["pins"].get("GCLK"):
                return inst
            pin = self.single_input(inst)
            if pin is None:
                return None
        return None


def design_pin_direction(design, pin, net):
    return design.setdefault("directions", {}).get(pin, "INPUT")


def read_pin_directions(path, design):
    text = pathlib.Path(path).read_text()
    for statement in statements(text, "PINS"):
        words = statement.split()
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design.setdefault("directions", {})[words[1]] = direction.group(1) if direction else "INPUT"


def read_chains(path):
    chains = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip())
    return chains


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name) if "\\" not in name else name


def check_chains(results, design, netlist, chains, settings):
    wanted = dict(zip(map(int, settings["scan_chains"][0::2]), settings["scan_chains"][1::2]))
    results.check("scan chains by clock in the report",
                  {chain: data["clock"] for chain, data in chains.items()} == wanted,
                  f"report {sorted((c, d['clock']) for c, d in chains.items())}, settings {sorted(wanted.items())}")
    for chain, data in sorted(chains.items()):
        # Follow the chain in the layout from scan_in to scan_out, through buffers
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        scan_out = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        traced = []
        ends_at_out = False
        while net is not None and len(traced) <= len(data["flops"]):
            reached = netlist.through_buffers(net)
            following = [inst for inst, pin in reached if pin == "SI"]
            if len(following) != 1:
                ends_at_out = not following and scan_out in {n for _, n in reached if _ == "NET"}
                break
            traced.append(following[0])
            net = netlist.net_of.get((following[0], "QN"))
        reported = [def_name(flop) for flop in data["flops"]]
        results.check(f"chain {chain} traced in the layout",
                      ends_at_out and traced == reported and len(traced) == data["length"],
                      f"{len(traced)} flops traced, {data['length']} reported")
        clocks = {netlist.clock_source(inst) for inst in traced}
        results.check(f"chain {chain} on one clock", clocks == {data["clock"]},
                      f"clocks {sorted(str(c) for c in clocks)}")
        if traced:
            source = netlist.driving_register(traced[-1], "D")
            first_stage = source is not None and netlist.clock_source(source) != data["clock"]
            results.check(f"chain {chain} ends off a synchronizer's first stage", not first_stage,
                          f"last flop {traced[-1]}")


def check_taps(results, design, macros, sites):
    taps = {}
    for name, component in design["components"].items():
        master = macros.get(component["master"], {})
        if "WELLTAP" in master.get("class", ""):
            taps.setdefault(round(component["y"], 3), []).append(
                (component["x"], component["x"] + master["width"]))
    worst = 0.0
    for site, x, y, length in design["rows"]:
        spans = sorted(tap for tap in taps.get(round(y, 3), []) if inside(tap[0], x, x + length))
        if not spans:
            worst = math.inf
            continue
        edges = [x] + [edge for span in spans for edge in span] + [x + length]
        gaps = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
        worst = max(worst, gaps[0], gaps[-1], *[gap / 2 for gap in gaps[1:-1]])
    results.check(f"every row within {TAP_REACH:.0f} um of a tap", worst <= TAP_REACH,
                  f"farthest {worst:.1f} um")


def check_layers(results, design, settings, limits, level):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    low, high = settings["signal_layers"].split("-")
    results.check("signal layers end at the limit", high == top_layer,
                  f"flow {settings['signal_layers']}, limit {top_layer}")
    clock_high = settings["clock_layers"].split("-")[1]
    results.check("clock layers within the signal layers",
                  LAYERS.index(clock_high) <= LAYERS.index(high), settings["clock_layers"])
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"] and not pin["supply"]}
    results.check("signal pins on routing layers",
                  all(LAYERS.index(layer) <= LAYERS.index(top_layer) for layer in pin_layers),
                  " ".join(sorted(pin_layers)))
    supply = design["supply_layers"]
    highest = max(supply, key=LAYERS.index) if supply else None
    results.check("supply grid up to its limit layer", highest == top_supply,
                  f"grid on {' '.join(sorted(supply, key=LAYERS.index))}, limit {top_supply}")
    if level == "thermal_tm":
        results.check("M8 and M9 carry power only", {"M8", "M9"} <= supply
                      and not pin_layers & {"M8", "M9"}, "")


def check_partition(results, design, macros, settings, netlist):
    die = design["die"]
    core = [min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]),
            max(r[1] + r[3] for r in design["rows"]), max(r[2] for r in design["rows"])]
    row_height = 0.27
    core[3] += row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(macros[c["master"]]["width"] * macros[c["master"]]["height"]
                    for c in design["components"].values())
    utilization = 100 * cell_area / core_area
    results.check(f"utilization {PARTITION_UTILIZATION:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} points",
                  abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% of {core_area:.0f} um2")
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    results.check("every cell placed", not unplaced, f"{len(unplaced)} unplaced")

    sides = {}
    for name, pin in design["pins"].items():
        if pin["rect"] and not pin["supply"]:
            sides[name] = pin_side(pin["rect"], die)
    plain = {name.replace("\\", ""): side for name, side in sides.items()}
    groups = [
        ("fabric lanes and clocks on the south edge", r"fab_tx_(data|frame|parity|lane_clk)\[\d+\]|fab_tx_clk|fab_rx_(clk|data\[\d+\]|valid)", {"south"}),
        ("link and credit pins on the north edge", r"(link|credit|cfg|stat)_\w+(\[\d+\])?", {"north"}),
        ("core clock, resets and scan on a side edge", r"core_clk|\w+_rst_n|scan_\w+(\[\d+\])?|test_mode", {"east", "west"}),
    ]
    for title, pattern, allowed in groups:
        members = [n for n in plain if re.fullmatch(pattern, n)]
        wrong = [n for n in members if plain[n] not in allowed]
        results.check(title, members and not wrong, f"{len(members)} pins, off side: {' '.join(wrong[:5])}")
        if "side" in title:
            results.check("side pins on one edge", len({plain[n] for n in members}) == 1, "")
    signals = [name for name, pin in design["pins"].items() if not pin["supply"]]
    results.check("every port placed on an edge",
                  len(plain) == len(signals) and "inside" not in plain.values(), "")

    lanes = []
    for lane in range(4):
        names = [f"fab_tx_data[{bit}]" for bit in range(16 * lane, 16 * lane + 16)]
        names += [f"fab_tx_frame[{lane}]", f"fab_tx_parity[{lane}]", f"fab_tx_lane_clk[{lane}]"]
        xs = [pin_center(design["pins"][n]["rect"])[0] for n in names
              if n in design["pins"] and design["pins"][n]["rect"]]
        lanes.append((min(xs), max(xs)) if len(xs) == 19 else None)
    ordered = all(lanes) and all(lanes[i][1] < lanes[i + 1][0] for i in range(3))
    results.check("lanes 0 to 3 west to east", ordered, str(lanes))

    # Lane registers and port buffers, all of the low-threshold flavor the flow sets
    flavor = settings.get("lane_flavor", "L")
    suffix = f"_{flavor}"
    far, slow = [], []
    for name, pin in design["pins"].items():
        if not re.fullmatch(r"fab_tx_(data|frame|parity)\[\d+\]", name) or not pin["rect"]:
            continue
        center = pin_center(pin["rect"])
        driver = netlist.driver.get(pin["net"])
        while driver and driver[0] != "PIN":
            component = design["components"][driver[0]]
            if abs(component["x"] - center[0]) > LANE_REACH or component["y"] - center[1] > LANE_REACH:
                far.append(driver[0])
            if not component["master"].endswith(suffix) or flavor not in ("L", "SL"):
                slow.append(driver[0])
            if "CLK" in macros[component["master"]]["pins"]:
                break
            pin_name = netlist.single_input(driver[0])
            driver = netlist.driver.get(netlist.net_of.get((driver[0], pin_name))) if pin_name else None
    results.check(f"lane cells of flavor {flavor} within {LANE_REACH:.0f} um of their pins", not far and not slow,
                  f"far: {' '.join(far[:3])} not {flavor}: {' '.join(slow[:3])}")

    supplies = {pin["layer"] for pin in design["pins"].values() if pin["supply"]}
    results.check("supply pins for the top", bool(supplies), " ".join(sorted(str(s) for s in supplies)))


def check_top(results, design, macros, settings, block_lef):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    partitions = sorted((c["x"], n) for n, c in components.items() if c["master"] == settings["partition_cell"])
    results.check("four partitions", len(partitions) == 4, str(len(partitions)))
    wrong_orient = [n for _, n in partitions if components[n]["orient"] != "N"]
    results.check("partitions at R0", not wrong_orient, " ".join(wrong_orient))
    boxes = [box_of(components[n], macros) for _, n in partitions]
    results.check("partitions abut the south edge",
                  all(abs(box[1] - die[1]) < 1e-3 for box in boxes), "")
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    results.check(f"channels between partitions at most {CHANNEL_LIMIT:.0f} um",
                  channels and all(0 < c <= CHANNEL_LIMIT for c in channels),
                  " ".join(f"{c:.3f}" for c in channels))

    rams = sorted((c["x"], n) for n, c in components.items() if c["master"] == settings["link_macro"])
    results.check("eight link macros", len(rams) == 8, str(len(rams)))
    facing = True
    pair_channels = []
    for first, second in zip(rams[0::2], rams[1::2]):
        a, b = components[first[1]], components[second[1]]
        facing &= a["orient"] == "FN" and b["orient"] == "N"
        pair_channels.append(box_of(b, macros)[0] - box_of(a, macros)[2])
    results.check("link macros in facing pairs", facing and len(rams) == 8,
                  "pin channels " + " ".join(f"{c:.2f}" for c in pair_channels))
    if len(rams) == 8:
        column = box_of(components[rams[4][1]], macros)[0] - box_of(components[rams[3][1]], macros)[2]
        results.check(f"central column of {settings['central_column']} um",
                      abs(column - float(settings["central_column"])) < 0.5, f"{column:.2f} um")
        queues = [n for n, c in components.items() if c["master"] == settings["queue_macro"]]
        left = box_of(components[rams[3][1]], macros)[2]
        right = box_of(components[rams[4][1]], macros)[0]
        in_column = [n for n in queues if inside(box_of(components[n], macros)[0], left, right)
                     and inside(box_of(components[n], macros)[2], left, right)]
        results.check("head and tail tables in the central column", len(queues) == 2 and len(in_column) == 2,
                      " ".join(queues))

    halo = float(settings["macro_halo"])
    blocks = [n for n, c in components.items() if macros[c["master"]]["class"].startswith("BLOCK")]
    no_halo = [n for n in blocks if not components[n]["halo"] or min(components[n]["halo"]) < halo - 1e-6]
    results.check(f"halos of {halo} um on every macro and partition", not no_halo, " ".join(no_halo[:4]))
    keepouts = []
    for name in blocks:
        box = box_of(components[name], macros)
        grown = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        for site, x, y, length in design["rows"]:
            if overlap(grown, [x, y, x + length, y + 0.27]):
                keepouts.append(name)
                break
    results.check("no rows inside the halos", not keepouts, " ".join(keepouts[:4]))

    plain = {name: pin for name, pin in design["pins"].items() if pin["rect"] and not pin["supply"]}
    signals = [name for name, pin in design["pins"].items() if not pin["supply"]]
    results.check("every port placed on an edge", len(plain) == len(signals)
                  and all(pin_side(p["rect"], die) != "inside" for p in plain.values()), "")

    def side_check(title, pattern, side, low=None, high=None, axis=0):
        members = [n for n in plain if re.fullmatch(pattern, n)]
        wrong = []
        for name in members:
            center = pin_center(plain[name]["rect"])
            if pin_side(plain[name]["rect"], die) != side:
                wrong.append(name)
            elif low is not None and not inside(center[axis], low, high):
                wrong.append(name)
        results.check(title, members and not wrong, f"{len(members)} pins, off place: {' '.join(wrong[:5])}")

    side_check("memory writes on the west half of the north edge", r"mc_wr_\w+(\[\d+\])?", "north", 0, width / 2)
    side_check("read data in the middle of the north edge", r"mc_rd_resp_\w+(\[\d+\])?", "north",
               width / 4, 3 * width / 4)
    side_check("read requests on the north edge", r"mc_rd_(valid|addr\[\d+\]|tag\[\d+\])", "north")
    side_check("core clock in the middle of the north edge", r"core_clk", "north",
               0.45 * width, 0.55 * width)
    upper = max(box[3] for box in boxes) if boxes else height / 3
    side_check("stream on the upper west edge", r"np_\w+(\[\d+\])?", "west", upper, height, 1)
    side_check("APB on the upper east edge", r"apb_\w+(\[\d+\])?", "east", upper, height, 1)
    side_check("scan on the upper east edge", r"scan_(en|in\[\d+\]|out\[\d+\])|test_mode", "east", upper, height, 1)
    side_check("fabric resets on the upper east edge", r"fab_(tx|rx)_rst_n_\d", "east", upper, height, 1)

    # Fabric pins stand exactly at their partition's own pins
    misplaced = []
    count = 0
    block = macros[settings["partition_cell"]]
    for name, pin in plain.items():
        if not re.fullmatch(r"fab_(tx|rx)_(?!rst)\w+(\[\d+\])?", name):
            continue
        count += 1
        center = pin_center(pin["rect"])
        hit = False
        for inst, inner in design["nets"].get(pin["net"], []):
            if inst in components and components[inst]["master"] == settings["partition_cell"]:
                for layer, rect in block["pins"].get(inner, {}).get("shapes", []):
                    x = components[inst]["x"] + (rect[0] + rect[2]) / 2
                    hit |= abs(x - center[0]) < 1e-3 and pin_side(pin["rect"], die) == "south"
        if not hit:
            misplaced.append(name)
    results.check("fabric lanes and clocks right at their partition's pins", count and not misplaced,
                  f"{count} pins, misplaced: {' '.join(misplaced[:5])}")

    lanes_ordered = True
    for port in range(4):
        spans = []
        for lane in range(4):
            names = [f"fab_tx_data_{port}[{bit}]" for bit in range(16 * lane, 16 * lane + 16)]
            names += [f"fab_tx_{kind}_{port}[{lane}]" for kind in ("frame", "parity", "lane_clk")]
            xs = [pin_center(plain[n]["rect"])[0] for n in names if n in plain]
            spans.append((min(xs), max(xs)) if len(xs) == 19 else None)
        lanes_ordered &= all(spans) and all(spans[i][1] < spans[i + 1][0] for i in range(3))
    results.check("each port's lanes 0 to 3 west to east", lanes_ordered, "")


def check_partition_chains(results, design, netlist):
    partitions = sorted(n for n, c in design["components"].items() if c["master"] == "tm_port")
    wrong = []
    for port, inst in enumerate(partitions):
        for chain in range(3):
            top = 3 * port + chain
            scan_in = design["pins"].get(f"scan_in[{top}]", {}).get("net")
            if (inst, f"scan_in[{chain}]") not in netlist.through_buffers(scan_in):
                wrong.append(f"scan_in[{top}]")
            scan_out = design["pins"].get(f"scan_out[{top}]", {}).get("net")
            inner = netlist.net_of.get((inst, f"scan_out[{chain}]"))
            if ("NET", scan_out) not in netlist.through_buffers(inner):
                wrong.append(f"scan_out[{top}]")
    results.check("partition chains brought out as 3P+c", not wrong, " ".join(wrong[:6]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tm_port", "thermal_tm"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml")
    parser.add_argument("--block-lef", help="the partition's LEF, for the top")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set")
    limits_path = args.limits or f"signoff/{args.level}.limits.toml"
    inputs = [args.def_file, args.settings, args.chains, limits_path]
    inputs += [args.block_lef] if args.level == "thermal_tm" else []
    missing = [path for path in inputs if not path or not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"FAIL  inputs missing: {' '.join(str(m) for m in missing)}")

    lefs = [f"{flow_home}/platforms/asap7/{lef}" for lef in KIT_LEFS]
    if args.block_lef:
        lefs.append(args.block_lef)
    macros, sites = read_lef(lefs)
    design = read_def(args.def_file)
    read_pin_directions(args.def_file, design)
    settings = read_settings(args.settings)
    limits = tomllib.loads(pathlib.Path(limits_path).read_text())
    netlist = Netlist(design, macros)
    chains = read_chains(args.chains)

    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    results = Results()
    results.check("every master known", not unknown, " ".join(unknown[:5]))
    if unknown:
        return 1
    if args.level == "tm_port":
        check_partition(results, design, macros, settings, netlist)
    else:
        check_top(results, design, macros, settings, args.block_lef)
        check_partition_chains(results, design, netlist)
    check_taps(results, design, macros, sites)
    check_layers(results, design, settings, limits, args.level)
    check_chains(results, design, netlist, chains, settings)
    print(f"{args.level}: {results.failures} checks failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
