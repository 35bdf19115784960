#!/usr/bin/env python3
"""Spare cells of a routed level: counts, groups, reach of the free flops and the metal revision."""

import argparse
import collections
import math
import os
import pathlib
import re
import sys

import numpy as np

from check_floorplan import read_settings

KIT_LEFS = [
    "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
SETTINGS = ["spare_pitch", "spare_distance_bound", "spare_cells", "spare_tie_low", "spare_tie_high"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FUNCTION = re.compile(r"^([A-Z][A-Z0-9]*?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_[A-Z]+$")
FLOP = re.compile(r"^(SDF|DFF)")
FILL_OR_TAP = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE_CELL = re.compile(r"^spare_g(\d+)_(tielo|tiehi)?([a-z0-9]+)$")
TIE_NET = re.compile(r"^spare_g\d+_tie\d+$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)")
PLAIN_COMPONENT = re.compile(r"(\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) "
                             r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)")
OPTION_START = re.compile(r"\s\+ ")
ROUTING_STRAY = re.compile(r"\n[ \t]*+(?!NEW |\+ )(\S.*)")
REVISION_CELL = re.compile(r"(?:^|\.)u_revision\.g_bit\[(\d+)\]\.u_tie_(high|low)$")

# Least share of the level's standard cells that the spare function cells must make up, in percent
SPARE_SHARE = 1.0
# Farthest apart the two tie cells of a revision bit may stand, centre to centre, in um
REVISION_PAIR = 2.0
REVISION_BITS = 16
# Registers whose first name component gives a group's unit
UNIT_NEIGHBOURS = 20


class InputError(Exception):
    pass


class Results:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1

    def fail(self, name, detail):
        self.check(name, False, detail)


def read_lef(paths):
    """Size and signal pin directions of every macro of the LEF files."""
    macros = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise InputError(f"LEF {path}: macro {macro.group(1)} has no size")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION (\w+)", pin.group(2), re.M)
                if not direction:
                    raise InputError(f"LEF {path}: pin {pin.group(1)} of {macro.group(1)} has no direction")
                pins[pin.group(1)] = direction.group(1)
            macros[macro.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": pins,
            }
    if not macros:
        raise InputError("no macro found in the kit's LEFs")
    return macros


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def section(text, name):
    """Statements of a DEF section, checked against the count in its header."""
    header = re.search(rf"^{name} (\d+) ;[ \t]*$", text, re.M)
    end = re.compile(rf"^END {name}[ \t]*$", re.M).search(text, header.end()) if header else None
    if not end:
        raise InputError(f"DEF has no {name} section")
    statements = []
    body = text[header.end():end.start()]
    for chunk in re.split(r"(?<!\\);", body) if "\\;" in body else body.split(";"):
        chunk = chunk.strip()
        if not chunk:
            continue
        if not chunk.startswith("- "):
            raise InputError(f"DEF {name}: cannot parse '{chunk.splitlines()[0][:80]}'")
        statements.append(chunk[2:])
    if len(statements) != int(header.group(1)):
        raise InputError(f"DEF {name} declares {header.group(1)} statements but holds {len(statements)}")
    return statements


def parse_component(statement, scale):
    """Name, master and location of a component statement with options beyond the usual ones."""
    words = statement.split()
    if len(words) < 2 or words[1].startswith("+"):
        raise InputError(f"DEF component '{statement[:80]}' has no master")
    location = None
    for option in re.split(r"\s(?=\+ )", " ".join(words[2:])):
        if not option:
            continue
        if not option.startswith("+ "):
            raise InputError(f"DEF component {words[0]}: cannot parse '{option[:80]}'")
        if option.split()[1] in ("PLACED", "FIXED", "COVER"):
            place = PLACEMENT.fullmatch(option)
            if not place:
                raise InputError(f"DEF component {words[0]}: cannot parse '{option[:80]}'")
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
    return words[0], words[1], location


def read_def(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise InputError(f"DEF {path} has no DESIGN or UNITS line")
    scale = float(units.group(1))

    # Components
    components = {}
    for statement in section(text, "COMPONENTS"):
        plain = PLAIN_COMPONENT.fullmatch(statement)
        if plain:
            name, master = plain.group(1), plain.group(2)
            location = (int(plain.group(3)) / scale, int(plain.group(4)) / scale, plain.group(5))
        else:
            name, master, location = parse_component(statement, scale)
        name = unescape(name)
        if name in components:
            raise InputError(f"DEF component {name} appears twice")
        components[name] = {"master": master, "location": location}

    # Nets, connections only
    nets = {}
    pin_net = {}
    for statement in section(text, "NETS"):
        options = OPTION_START.search(statement)
        head_end = options.start() if options else len(statement)
        words = statement[:head_end].split()
        name = unescape(words[0])
        connections = []
        index = 1
        while index < len(words):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise InputError(f"DEF net {name}: cannot parse '{' '.join(words[index:index + 4])}'")
            instance, pin = words[index + 1], words[index + 2]
            index += 4
            if instance == "PIN":
                connections.append((None, pin))
                continue
            instance = unescape(instance)
            if instance not in components:
                raise InputError(f"DEF net {name} connects {instance}, which is no component")
            key = (instance, pin)
            if key in pin_net:
                raise InputError(f"DEF pin {instance} {pin} is on nets {pin_net[key]} and {name}")
            pin_net[key] = name
            connections.append(key)
        stray = ROUTING_STRAY.search(statement, head_end)
        if stray:
            raise InputError(f"DEF net {name}: cannot parse '{stray.group(1)[:80]}'")
        if name in nets:
            raise InputError(f"DEF net {name} appears twice")
        nets[name] = connections
    return design.group(1), components, nets, pin_net


def read_power(path):
    """Rows of the instance power table, with the problems found in it."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read power table {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise InputError(f"power table {path} lacks the header {' '.join(POWER_COLUMNS)}")
    rows = {}
    problems = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_COLUMNS):
                raise ValueError
            values = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            problems.append(f"line {number} unparsable")
            continue
        if fields[0] in rows:
            problems.append(f"line {number} repeats {fields[0]}")
            continue
        rows[fields[0]] = {"cell": fields[1], "leakage": values[2], "total": values[3]}
    if not rows:
        raise InputError(f"power table {path} holds no rows")
    return rows, problems


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else None


def box_centre(component, macros):
    x, y, orientation = component["location"]
    cell = macros[component["master"]]
    width, height = cell["width"], cell["height"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def direction(components, macros, instance, pin):
    master = macros.get(components[instance]["master"])
    return master["pins"].get(pin) if master else None


def drivers(net, components, macros):
    return [(instance, pin) for instance, pin in net
            if instance is not None and direction(components, macros, instance, pin) == "OUTPUT"]


def has_source(net, components, macros):
    """Whether a port, an output of a kit cell or a pin of a macro (direction not read) is on the net."""
    return any(instance is None or components[instance]["master"] not in macros
               or direction(components, macros, instance, pin) == "OUTPUT" for instance, pin in net)


def clock_root(net_name, nets, pin_net, components, macros, roots):
    """Port, or macro pin, that a clock net is reached from through buffers, inverters and gates."""
    path = []
    root = None
    while net_name is not None and net_name not in roots and len(path) < 100:
        path.append(net_name)
        net = nets[net_name]
        sources = drivers(net, components, macros)
        if len(sources) != 1:
            outside = [pin if instance is None else f"{instance}/{pin}" for instance, pin in net
                       if instance is None or components[instance]["master"] not in macros]
            root = outside[0] if len(outside) == 1 and not sources else None
            break
        instance = sources[0][0]
        inputs = [pin for pin, pin_direction in macros[components[instance]["master"]]["pins"].items()
                  if pin_direction == "INPUT"]
        pin = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
        net_name = pin_net.get((instance, pin))
    else:
        root = roots.get(net_name)
    for name in path:
        roots[name] = root
    return root


def masters_text(counts):
    return ", ".join(f"{master} ({count})" if count > 1 else master for master, count in sorted(counts.items()))


def others(net, key):
    return [connection for connection in net if connection != key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--settings", required=True, help="settings.tcl of the level")
    parser.add_argument("--power", required=True, help="instance power table of sign-off (TSV)")
    parser.add_argument("--revision", help="expected metal revision of the top, such as 0x0001")
    args = parser.parse_args()
    results = Results()

    try:
        check(args, results)
    except InputError as error:
        results.fail("input", str(error))
    if results.failures:
        print(f"spares: FAIL ({results.failures} checks)")
        return 1
    print("spares: pass")
    return 0


def check(args, results):
    # Inputs
    revision = None
    if args.revision is not None:
        try:
            revision = int(args.revision, 0)
        except ValueError:
            raise InputError(f"revision {args.revision} is no number")
        if not 0 <= revision < 1 << REVISION_BITS:
            raise InputError(f"revision {args.revision} does not fit {REVISION_BITS} bits")
    try:
        settings = read_settings(args.settings)
    except OSError as error:
        raise InputError(f"cannot read settings {args.settings}: {error.strerror}")
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise InputError(f"settings {args.settings} lack {' '.join(missing)}")
    try:
        pitch = float(settings["spare_pitch"])
        bound = float(settings["spare_distance_bound"])
    except (TypeError, ValueError):
        raise InputError("spare_pitch or spare_distance_bound is no number")
    group_cells = settings["spare_cells"]
    if not isinstance(group_cells, list) or not group_cells:
        raise InputError("spare_cells is no list of masters")
    tie_low, tie_high = settings["spare_tie_low"], settings["spare_tie_high"]
    clock_flops = settings.get("spare_clock_flops")
    if clock_flops is not None:
        if not isinstance(clock_flops, str) or not clock_flops.isdigit():
            raise InputError("spare_clock_flops is no whole number")
        clock_flops = int(clock_flops)
    clock_flop_master = next((master for master in group_cells if FLOP.match(master)), None)
    if "FLOW_HOME" not in os.environ:
        raise InputError("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    macros = read_lef([os.path.join(os.environ["FLOW_HOME"], lef) for lef in KIT_LEFS])
    for master in group_cells + [tie_low, tie_high]:
        if master not in macros:
            raise InputError(f"settings name {master}, which is no cell of the kit")
    design, components, nets, pin_net = read_def(args.def_path)
    try:
        power, problems = read_power(args.power)
    except InputError as error:
        results.fail("power table", str(error))
        power, problems = None, []
    if problems:
        results.fail("power table", f"{len(problems)} bad rows ({', '.join(problems[:3])})")

    # Standard cells of the level
    cells = {name: component for name, component in components.items()
             if component["master"] in macros and not FILL_OR_TAP.match(component["master"])}
    others_count = collections.Counter(component["master"] for component in components.values()
                                       if component["master"] not in macros)
    cell_area = sum(macros[cell["master"]]["width"] * macros[cell["master"]]["height"] for cell in cells.values())
    foreign_flops = sorted(master for master in others_count if FLOP.match(master))
    if foreign_flops:
        results.fail("cells", f"flops of masters outside the kit's LEFs: {' '.join(foreign_flops)}")
    unplaced = [name for name, cell in cells.items() if cell["location"] is None]
    if unplaced:
        results.fail("placement", f"{len(unplaced)} standard cells unplaced, such as {unplaced[0]}")
    print(f"level {design}: {len(cells)} standard cells of {cell_area:.2f} um2 (fill and taps left out)")
    if others_count:
        print("other masters: " + ", ".join(f"{master} x{count}" for master, count in sorted(others_count.items())))
    total_power = sum(row["total"] for row in power.values()) if power else None
    if power:
        print(f"power table: {len(power)} rows, {total_power * 1e3:.4f} mW in all")
    print(f"settings: pitch {pitch} um, distance bound {bound} um, {len(group_cells)} function cells a group"
          + (f", {clock_flops} spare flops a clock" if clock_flops is not None else ""))
    print()

    # Spare cells by group
    groups = collections.defaultdict(lambda: {"function": [], "low": [], "high": []})
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        match = SPARE_CELL.match(name)
        master = components[name]["master"]
        if not match:
            results.fail("naming", f"{name} ({master}) follows no spare name")
            continue
        if master not in macros:
            results.fail("naming", f"{name} is a {master}, which is no cell of the kit")
            continue
        if components[name]["location"] is None:
            continue
        group = groups[f"spare_g{match.group(1)}"]
        kind = match.group(2)
        if kind == "tielo":
            if master != tie_low:
                results.fail("naming", f"{name} is a {master}, not {tie_low}")
            group["low"].append(name)
        elif kind == "tiehi":
            if master != tie_high:
                results.fail("naming", f"{name} is a {master}, not {tie_high}")
            group["high"].append(name)
        else:
            if not function(master) or not re.match(rf"{function(master).lower()}\d+$", match.group(3)):
                results.fail("naming", f"{name} is a {master}, which its name does not match")
            group["function"].append(name)
    if not groups:
        results.fail("groups", "the layout holds no spare cell")

    # Counts and power by function
    print("Spare and tie cells by function")
    print(f"{'function':<10}{'cells':>7}{'area_um2':>11}{'area_%':>9}{'leak_uW':>11}{'total_uW':>11}{'power_%':>9}")
    spare_cells = [name for group in groups.values() for kind in ("function", "low", "high") for name in group[kind]]
    by_function = collections.defaultdict(list)
    for name in spare_cells:
        by_function[function(components[name]["master"]) or components[name]["master"]].append(name)
    missing_power = [name for name in spare_cells if power is not None and name not in power]
    wrong_cell = [name for name in spare_cells
                  if power is not None and name in power and power[name]["cell"] != components[name]["master"]]
    tie_functions = {function(tie_low), function(tie_high)}
    order = sorted(by_function, key=lambda key: (key in tie_functions, key))

    def line(label, names):
        area = sum(macros[components[name]["master"]]["width"] * macros[components[name]["master"]]["height"]
                   for name in names)
        text = f"{label:<10}{len(names):>7}{area:>11.3f}{100 * area / cell_area if cell_area else 0:>9.3f}"
        if power is None or any(name not in power for name in names):
            return text + f"{'-':>11}{'-':>11}{'-':>9}"
        leakage = sum(power[name]["leakage"] for name in names) * 1e6
        total = sum(power[name]["total"] for name in names) * 1e6
        share = 100 * total / (total_power * 1e6) if total_power else float("nan")
        return text + f"{leakage:>11.4f}{total:>11.3f}{share:>9.3f}"

    for key in order:
        print(line(key, by_function[key]))
    print(line("total", spare_cells))
    function_count = sum(len(group["function"]) for group in groups.values())
    share = 100 * function_count / len(cells) if cells else 0
    results.check("count", share >= SPARE_SHARE,
                  f"{function_count} spare function cells, {share:.2f}% of {len(cells)} standard cells "
                  f"(at least {SPARE_SHARE:g}%)")
    if power is not None:
        results.check("power", not missing_power,
                      f"{len(missing_power)} of {len(spare_cells)} spare cells missing from the table"
                      + (f", such as {', '.join(missing_power[:3])}" if missing_power else ""))
        if wrong_cell:
            name = wrong_cell[0]
            results.fail("power", f"{len(wrong_cell)} spare cells have another cell in the table, "
                                  f"such as {name} ({power[name]['cell']}, layout {components[name]['master']})")
    else:
        results.fail("power", "no power figures for the spare cells")
    print()

    # Registers
    registers = sorted(name for name, cell in cells.items()
                       if FLOP.match(cell["master"]) and not name.startswith("spare_") and cell["location"])
    if not registers:
        raise InputError("the layout holds no register")
    register_xy = np.array([box_centre(cells[name], macros) for name in registers])

    # Group contents and pins
    tie_nets = {name for name, net in nets.items()
                if TIE_NET.match(name) or any(components[instance]["master"].startswith("TIE")
                                              for instance, _ in drivers(net, components, macros))}
    wanted = collections.Counter(group_cells)
    free_flops = []
    group_failures = 0
    shared = collections.defaultdict(list)
    print("Groups")
    print(f"{'group':<12}{'x_um':>9}{'y_um':>9}{'cells':>7}{'spread_um':>11}{'free_flops':>12}  unit")
    for group_name in sorted(groups):
        group = groups[group_name]
        problems = []
        found = collections.Counter(components[name]["master"] for name in group["function"])
        surplus = found - wanted
        if clock_flops is not None:
            surplus.pop(clock_flop_master, None)
        lacking = masters_text(wanted - found)
        extra = masters_text(surplus)
        if lacking and extra:
            shared[f"hold {extra} in place of {lacking}"].append(group_name)
        elif lacking:
            shared[f"lack {lacking}"].append(group_name)
        elif extra:
            shared[f"hold extra {extra}"].append(group_name)
        if not group["low"]:
            shared["have no tie-low cell"].append(group_name)
        if not group["high"]:
            shared["have no tie-high cell"].append(group_name)

        for name in group["function"] + group["high"]:
            master = components[name]["master"]
            flop = FLOP.match(master) is not None
            pin_problems = []
            for pin, pin_direction in sorted(macros[master]["pins"].items()):
                net_name = pin_net.get((name, pin))
                net = nets.get(net_name, [])
                if pin_direction == "OUTPUT":
                    if others(net, (name, pin)):
                        pin_problems.append(f"{pin} drives net {net_name}")
                elif name in group["high"]:
                    continue
                elif flop and pin == "CLK":
                    if net_name is None:
                        pin_problems.append("CLK is unconnected")
                    elif net_name in tie_nets:
                        pin_problems.append(f"CLK is on tie net {net_name}")
                    elif not has_source(net, components, macros):
                        pin_problems.append(f"CLK is on net {net_name}, which has no driver")
                else:
                    sources = drivers(net, components, macros)
                    if net_name is None:
                        pin_problems.append(f"{pin} is unconnected")
                    elif (len(sources) != 1 or components[sources[0][0]]["master"] != tie_low
                          or any(instance is None for instance, _ in net)):
                        pin_problems.append(f"{pin} is on net {net_name}, not driven by one {tie_low} alone")
            if pin_problems:
                problems.append(f"{name} " + ", ".join(pin_problems))
            elif flop:
                free_flops.append(name)

        members = group["function"] + group["low"] + group["high"]
        centres = np.array([box_centre(components[name], macros) for name in members])
        centre = centres.mean(axis=0)
        spread = np.abs(centres - centre).sum(axis=1).max()
        distance = np.abs(register_xy - centre).sum(axis=1)
        nearest = np.argsort(distance, kind="stable")[:UNIT_NEIGHBOURS]
        units = collections.Counter(registers[index].split(".", 1)[0] for index in nearest)
        flops = sum(1 for name in group["function"] if name in free_flops)
        print(f"{group_name:<12}{centre[0]:>9.2f}{centre[1]:>9.2f}{len(members):>7}{spread:>11.2f}{flops:>12}  "
              f"{units.most_common(1)[0][0]}")
        for problem in problems:
            results.fail("group", f"{group_name} {problem}")
        group_failures += len(problems)
    for problem, names in shared.items():
        listed = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
        results.fail("group", f"{len(names)} of {len(groups)} groups ({listed}) {problem}")
    summary = f"{len(groups)} groups, {len(free_flops)} free spare flops"
    if groups and not group_failures and not shared:
        results.check("groups", True, summary)
    else:
        print(summary)
    print()

    # Spare flops by clock
    # A group may hold more flops than spare_cells lists, because placement gives every
    # clock of a tile a flop and tops every clock up to spare_clock_flops. Registers and
    # flops are traced back to their clock port.
    roots = {}
    register_clocks = [clock_root(pin_net.get((name, "CLK")), nets, pin_net, components, macros, roots)
                       for name in registers]
    flop_clocks = [clock_root(pin_net.get((name, "CLK")), nets, pin_net, components, macros, roots)
                   for name in free_flops]
    if clock_flops is not None:
        print("Registers and free spare flops by clock")
        print(f"{'clock':<32}{'registers':>10}{'free_flops':>12}")
        register_count = collections.Counter(register_clocks)
        flop_count = collections.Counter(flop_clocks)
        for clock in sorted(set(register_count) | set(flop_count), key=str):
            print(f"{clock or '(not traced)':<32}{register_count[clock]:>10}{flop_count[clock]:>12}")
        short = [clock or "(not traced)" for clock in register_count if flop_count[clock] < clock_flops]
        results.check("clocks", not short,
                      f"every clock with registers has at least {clock_flops} free spare flops"
                      + (f", except {', '.join(sorted(short))}" if short else ""))
        print()

    # Reach of the free flops, to any flop and to a flop of the register's own clock
    print("Distance from each register to the nearest free spare flop")
    if not free_flops:
        results.fail("distance", "no free spare flop")
    else:
        flop_xy = np.array([box_centre(components[name], macros) for name in free_flops])
        flop_clock_array = np.array([str(clock) for clock in flop_clocks])
        for own_clock in (False, True):
            nearest = np.full(len(registers), -1, dtype=int)
            reach = np.full(len(registers), np.inf)
            for clock in sorted({str(clock) for clock in register_clocks}) if own_clock else [None]:
                rows = [index for index, name in enumerate(registers)
                        if clock is None or str(register_clocks[index]) == clock]
                columns = np.arange(len(free_flops)) if clock is None else np.flatnonzero(flop_clock_array == clock)
                if not columns.size:
                    continue
                for start in range(0, len(rows), 4096):
                    chunk = rows[start:start + 4096]
                    distance = np.abs(register_xy[chunk][:, None, :] - flop_xy[columns][None, :, :]).sum(axis=2)
                    nearest[chunk] = columns[distance.argmin(axis=1)]
                    reach[chunk] = distance.min(axis=1)
            label = "of its own clock" if own_clock else "of any clock"
            missing = int(np.isinf(reach).sum())
            if missing:
                results.fail("distance", f"{missing} registers have no free spare flop {label}")
                continue
            worst = int(reach.argmax())
            print(f"to a flop {label}: registers {len(registers)}, median {np.median(reach):.2f} um, "
                  f"95th percentile {np.percentile(reach, 95):.2f} um, maximum {reach[worst]:.2f} um")
            print(f"  worst register {registers[worst]} at ({register_xy[worst][0]:.2f}, "
                  f"{register_xy[worst][1]:.2f}), nearest free flop {free_flops[nearest[worst]]}")
            if own_clock:
                results.check("distance", reach[worst] <= bound,
                              f"maximum {reach[worst]:.2f} um to a flop of the register's own clock, bound {bound} um")
    print()

    # Metal revision
    bits = collections.defaultdict(dict)
    for name in components:
        match = REVISION_CELL.search(name) if "u_revision" in name else None
        if match:
            bits[int(match.group(1))][match.group(2)] = name
    if revision is None:
        if bits:
            results.fail("revision", f"the layout holds {sum(len(bit) for bit in bits.values())} revision tie cells "
                                     "but no revision was given")
        return
    print("Metal revision")
    digits = ["?"] * REVISION_BITS
    for index in sorted(set(bits) - set(range(REVISION_BITS))):
        results.fail("revision", f"bit {index} lies outside the {REVISION_BITS}-bit field")
    for index in range(REVISION_BITS):
        bit = bits.get(index, {})
        if set(bit) != {"high", "low"}:
            lacking = [f"tie-{level}" for level in ("high", "low") if level not in bit]
            results.fail("revision", f"bit {index} lacks its {' and '.join(lacking)} cell{'s' * (len(lacking) > 1)}")
            continue
        loaded = []
        for level, prefix in (("high", "TIEHI"), ("low", "TIELO")):
            name = bit[level]
            cell = components[name]
            if not cell["master"].startswith(prefix) or cell["master"] not in macros or cell["location"] is None:
                results.fail("revision", f"bit {index} {name} is a {cell['master']}, unplaced or no {prefix}")
                break
            for pin, pin_direction in macros[cell["master"]]["pins"].items():
                net_name = pin_net.get((name, pin))
                if pin_direction == "OUTPUT" and net_name and any(
                        instance is None or direction(components, macros, instance, net_pin) != "OUTPUT"
                        for instance, net_pin in others(nets[net_name], (name, pin))):
                    loaded.append(level)
        else:
            high_xy = box_centre(components[bit["high"]], macros)
            low_xy = box_centre(components[bit["low"]], macros)
            apart = abs(high_xy[0] - low_xy[0]) + abs(high_xy[1] - low_xy[1])
            if apart > REVISION_PAIR:
                results.fail("revision", f"bit {index} tie cells {apart:.2f} um apart (at most {REVISION_PAIR} um)")
            if len(loaded) == 1:
                digits[index] = "1" if loaded[0] == "high" else "0"
            else:
                results.fail("revision", f"bit {index} has {len(loaded)} loaded tie cells, not one")
    print(f"bits {REVISION_BITS - 1} to 0: {''.join(reversed(digits))}")
    if "?" in digits:
        results.fail("revision", f"unreadable in metal, 0x{revision:04x} expected")
    else:
        value = int("".join(reversed(digits)), 2)
        results.check("revision", value == revision, f"0x{value:04x} in metal, 0x{revision:04x} expected")


if __name__ == "__main__":
    sys.exit(main())
