#!/usr/bin/env python3
"""Check that a level's timing views hold the delays of their own corners, slow above typical above fast."""

import argparse
import re
import statistics
import sys

VOLTAGES = {"slow": 0.63, "typical": 0.70, "fast": 0.77}
DELAY_TABLE = re.compile(r"\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"(-?[\d.eE+-]+)")


def summary(path):
    """Nominal voltage and the median of the first entry of every delay table."""
    text = open(path).read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    delays = [float(value) for value in DELAY_TABLE.findall(text)]
    if not voltage or not delays:
        sys.exit(f"view corners: FAIL, {path} has no nom_voltage or no delay tables")
    return float(voltage.group(1)), statistics.median(delays), len(delays)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs=3, metavar="VIEW=LIB", help="slow=, typical= and fast= Liberty files")
    args = parser.parse_args()
    views = dict(entry.split("=", 1) for entry in args.views)
    if sorted(views) != sorted(VOLTAGES):
        sys.exit(f"view corners: FAIL, views {' '.join(sorted(views))}, wanted {' '.join(VOLTAGES)}")

    failures = 0
    medians = {}
    for name in VOLTAGES:
        voltage, median, count = summary(views[name])
        medians[name] = median
        ok = abs(voltage - VOLTAGES[name]) < 1e-3
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {views[name]}: {voltage:.2f} V (wanted {VOLTAGES[name]:.2f}), "
              f"median delay {median:.2f} over {count} tables")
    ordered = medians["slow"] > medians["typical"] > medians["fast"]
    failures += not ordered
    print(f"{'pass' if ordered else 'FAIL'}  delays slow {medians['slow']:.2f} > typical {medians['typical']:.2f}"
          f" > fast {medians['fast']:.2f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
