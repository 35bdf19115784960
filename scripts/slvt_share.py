#!/usr/bin/env python3
"""Share of SLVT cells among the instances of each level's final netlist and of the whole chip."""

import argparse
import pathlib
import re
import sys

SLVT_LIMIT = 35.0
PARTITION = "tm_port"
PARTITION_COUNT = 4
# Cells without logic, should a netlist still hold them
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
            "localparam", "genvar", "integer"}


def modules(path):
    """Instances of each module of a structural netlist: {module: [(cell, instance)]}."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        instances = []
        for statement in match.group(2).split(";"):
            words = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if words and words.group(1) not in KEYWORDS:
                instances.append((words.group(1), words.group(2)))
        found[match.group(1)] = instances
    return found


def count(instances):
    cells = [cell for cell, name in instances if not PHYSICAL_ONLY.match(cell)]
    return len(cells), sum(1 for cell in cells if cell.endswith("_SL"))


def share(slvt, total):
    return 100.0 * slvt / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    missing = [path for path in (args.top, args.partition) if not pathlib.Path(path).is_file()]
    if missing:
        print(f"FAIL  netlists missing: {' '.join(missing)}")
        return 1

    port_modules = modules(args.partition)
    top_modules = modules(args.top)
    failures = []
    if set(port_modules) != {PARTITION} or "thermal_tm" not in top_modules:
        print(f"FAIL  expected one module {PARTITION} and a top thermal_tm, found "
              f"{' '.join(sorted(port_modules))} and {' '.join(sorted(top_modules))}")
        return 1

    port_total, port_slvt = count(port_modules[PARTITION])
    top_instances = top_modules["thermal_tm"]
    partitions = [name for cell, name in top_instances if cell == PARTITION]
    other_modules = sorted({cell for cell, name in top_instances if cell in top_modules})
    top_total, top_slvt = count([(cell, name) for cell, name in top_instances if cell != PARTITION])
    chip_total = top_total + len(partitions) * port_total
    chip_slvt = top_slvt + len(partitions) * port_slvt

    print(f"{'level':<26} {'instances':>10} {'SLVT':>8} {'share':>7}")
    rows = [
        (PARTITION, port_total, port_slvt),
        ("thermal_tm, own cells", top_total, top_slvt),
        (f"chip, top and {len(partitions)} x {PARTITION}", chip_total, chip_slvt),
    ]
    for name, total, slvt in rows:
        print(f"{name:<26} {total:>10} {slvt:>8} {share(slvt, total):>6.1f}%")
    print()

    def check(name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    check("partitions in the top", len(partitions) == PARTITION_COUNT and not other_modules,
          f"{len(partitions)} x {PARTITION}" + (f", unflattened modules {' '.join(other_modules)}" if other_modules else ""))
    for name, total, slvt in rows:
        check(f"SLVT share of {name}", total > 0 and share(slvt, total) <= args.limit,
              f"{share(slvt, total):.1f}% (limit {args.limit:.0f}%)")
    print(f"SLVT share: {len(failures)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
