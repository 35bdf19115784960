#!/usr/bin/env python3
"""Cells of each unit's control logic in a synthesized netlist, counted by function.

A combinational cell belongs to the units whose registers it feeds, found by walking
back from each register's data pins through gates until a register, a macro or a port.
The spare mix of the plan is derived from these counts (make spare-mix).
"""

import argparse
import collections
import re
import sys

# Output pins of the kit's cells; every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# Function of a master: its name without size and threshold flavour
FUNCTION = re.compile(r"^([A-Z]+[A-Z0-9]*?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_[A-Z]+$")


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else None


# Families of functions that a spare group offers; the rest (clock gates, ties) get no spare
FAMILIES = [
    ("flop", ("DFF", "SDF")),
    ("inverter", ("INV",)),
    ("buffer", ("BUF", "HB")),
    ("and-or", ("AO", "AOI")),
    ("or-and", ("OA", "OAI")),
    ("and", ("AND", "NAND")),
    ("or", ("OR", "NOR")),
    ("xor", ("XOR", "XNOR")),
    ("adder", ("FA", "HA", "MAJ")),
]


def family(name):
    """Family of a function; the longest matching prefix decides (AO before A, OAI before OA)."""
    best = None
    for family_name, prefixes in FAMILIES:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (family_name, len(prefix))
    return best[0] if best else None


def spare_mix(total, size):
    """Slots of a group of `size` cells: each family by its share, largest remainders first,
    and within a family its most used functions in turn."""
    shares = collections.Counter()
    members = collections.defaultdict(collections.Counter)
    for name, count in total.items():
        kind = family(name)
        if kind:
            shares[kind] += count
            members[kind][name] += count
    whole = sum(shares.values())
    exact = {kind: size * count / whole for kind, count in shares.items()}
    slots = {kind: int(value) for kind, value in exact.items()}
    order = sorted(exact, key=lambda kind: (-(exact[kind] - slots[kind]), -shares[kind], kind))
    for kind in order[:size - sum(slots.values())]:
        slots[kind] += 1
    mix = []
    for kind, _ in shares.most_common():
        ranked = [name for name, _ in members[kind].most_common()]
        mix += [(kind, ranked[index % len(ranked)], exact[kind]) for index in range(slots[kind])]
    return mix, shares, whole


def read_netlist(path):
    """Instances of the top module: name, master and pin-to-net map."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+ |[\w\[\]\.$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in {"module", "input", "output", "wire", "assign", "inout"}:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances.append((name.lstrip("\\"), master, pins))
    return instances


def unit_of(name, units):
    """The longest unit prefix of an instance name, so that a unit inside another counts alone."""
    found = [unit for unit in units if name.startswith(unit + ".")]
    return max(found, key=len) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--unit", action="append", required=True,
                        help="instance prefix of a control unit, such as u_apb_regs")
    parser.add_argument("--group", type=int, default=12, help="function cells in a spare group")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"spare_mix: no instances read from {args.netlist}")
    driver = {}
    unknown = set()
    for index, (name, master, pins) in enumerate(instances):
        if function(master) is None and "ASAP7" in master:
            unknown.add(master)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = index
    if unknown:
        sys.exit(f"spare_mix: masters without a function: {sorted(unknown)[:5]}")

    def sequential(master):
        return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC"))

    owners = collections.defaultdict(set)
    registers = collections.Counter()
    for index, (name, master, pins) in enumerate(instances):
        if not sequential(master):
            continue
        unit = unit_of(name, args.unit)
        if unit is None:
            continue
        owners[index].add(unit)
        stack = [net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin not in {"CLK", "SE", "SI"}]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in seen:
                continue
            seen.add(source)
            source_master = instances[source][1]
            if sequential(source_master) or "ASAP7" not in source_master:
                continue
            owners[source].add(unit)
            stack.extend(n for p, n in instances[source][2].items() if p not in OUTPUT_PINS)

    counts = {unit: collections.Counter() for unit in args.unit}
    for index, units in owners.items():
        master = instances[index][1]
        for unit in units:
            counts[unit][function(master)] += 1
    total = collections.Counter()
    for unit in args.unit:
        if not counts[unit]:
            sys.exit(f"spare_mix: unit {unit} has no register in {args.netlist}")
        total.update(counts[unit])
    functions = [name for name, _ in total.most_common()]
    print(f"# control logic of {args.netlist} by function, cells in each unit's cone (make spare-mix)")
    print("function " + " ".join(f"{unit:>20}" for unit in args.unit) + f" {'all':>7} {'share':>6}")
    grand = sum(total.values())
    for name in functions:
        print(f"{name:8} " + " ".join(f"{counts[unit][name]:20d}" for unit in args.unit)
              + f" {total[name]:7d} {100 * total[name] / grand:5.1f}%")
    print(f"{'all':8} " + " ".join(f"{sum(counts[unit].values()):20d}" for unit in args.unit) + f" {grand:7d}")
    mix, shares, whole = spare_mix(total, args.group)
    print(f"# spare group of {args.group}: family, share of the control logic, exact slots, slots, functions")
    for kind, count in shares.most_common():
        chosen = [name for member_kind, name, _ in mix if member_kind == kind]
        print(f"{kind:9} {100 * count / whole:5.1f}% {args.group * count / whole:5.2f} {len(chosen):2d} "
              + " ".join(chosen))


if __name__ == "__main__":
    main()
