#!/usr/bin/env python3
"""Break a sign-off power report down by kind of cell and by unit.

Reads power/instances.tsv of a sign-off run folder (watts by instance) and the
activity that the run used, and prints milliwatts by kind of cell (flip-flops,
logic, inverters, buffers, clock tree) and, for the flip-flops, by unit with
their mean toggles a cycle. Cells without a unit in their name (logic and
buffers, which synthesis leaves flat) are counted by kind alone.
"""

import argparse
import collections
import csv
import os
import re
import sys


def kind(instance, cell):
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if instance.startswith(("clkbuf", "clkload", "clock_")):
        return "clock buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flip-flops"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith(("BUF", "HB")):
        if instance.startswith("hold"):
            return "hold buffers"
        if instance.startswith(("input", "output")):
            return "port buffers"
        return "other buffers"
    if "_ASAP7_" not in cell:
        return "macros"
    return "logic"


def unit(instance):
    parts = instance.split(".")
    name = parts[0]
    if name in ("u_products", "u_multiply") and len(parts) > 1:
        name += "." + re.sub(r"[\[$].*", "", parts[1])
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off run folder that holds power/ and activity/")
    parser.add_argument("--period-ns", type=float, default=0.83333)
    args = parser.parse_args()

    table = os.path.join(args.run, "power", "instances.tsv")
    activity_file = os.path.join(args.run, "activity", "activity.tcl")
    for path in (table, activity_file):
        if not os.path.isfile(path):
            raise SystemExit(f"power_breakdown.py: {path} is missing")
    rows = list(csv.DictReader(open(table), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise SystemExit(f"power_breakdown.py: {table} has no power columns")
    toggles = {}
    for line in open(activity_file):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            toggles[match.group(1).replace("\\", "")] = float(match.group(2)) * args.period_ns * 1e-9

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        found = kind(row["instance"], row["cell"])
        if found is None:
            continue
        entry = kinds[found]
        entry[0] += 1
        for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
            entry[index] += float(row[key]) * 1e3
        if found == "flip-flops":
            flop = units[unit(row["instance"])]
            flop[0] += 1
            flop[1] += float(row["total_w"]) * 1e3
            flop[2] += toggles.get(row["instance"] + ".QN", toggles.get(row["instance"] + ".Q", 0.0))

    total = sum(entry[4] for entry in kinds.values())
    print(f"{'kind':16s} {'cells':>7s} {'internal':>9s} {'switching':>10s} {'leakage':>8s} {'total mW':>9s}")
    for name, entry in sorted(kinds.items(), key=lambda item: -item[1][4]):
        print(f"{name:16s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:10.3f} {entry[3]:8.3f} {entry[4]:9.3f}")
    print(f"{'all':16s} {sum(e[0] for e in kinds.values()):7d} {'':9s} {'':10s} {'':8s} {total:9.3f}")
    print()
    print(f"{'flip-flops of':40s} {'count':>6s} {'total mW':>9s} {'toggles a cycle':>16s}")
    for name, flop in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{name:40s} {flop[0]:6d} {flop[1]:9.3f} {flop[2] / flop[0]:16.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
