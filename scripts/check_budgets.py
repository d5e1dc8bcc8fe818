#!/usr/bin/env python3
"""Check the SLVT share and hold-buffer area at each level, and the tile's starting utilisation."""

import argparse
import math
import os
import re
import sys

from layout_files import read_def, read_lef_macros

SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.08
START_UTILISATION = 0.58
LEFT_OUT = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def read_settings(path):
    text = open(path).read()
    values = dict(re.findall(r"^set (\w+) ([\w.]+)\s*$", text, re.M))
    scan_map = re.search(r"^set scan_map \{([^}]*)\}", text, re.M)
    words = scan_map.group(1).split() if scan_map else []
    values["scan_map"] = dict(zip(words[::2], words[1::2]))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], metavar="NAME=DEF", help="a level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and block")
    parser.add_argument("--netlist", required=True, help="the tile's synthesized netlist")
    parser.add_argument("--tile-def", required=True, help="the tile's final DEF, for its outline")
    parser.add_argument("--settings", required=True, help="the tile flow's settings")
    args = parser.parse_args()

    paths = [level.split("=", 1)[-1] for level in args.level] + args.lef + [args.netlist, args.tile_def, args.settings]
    for path in paths:
        if not os.path.isfile(path):
            print(f"FAIL budgets: {path} is missing")
            return 1
    failed = 0

    def verdict(ok, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failed += not ok

    macros = read_lef_macros(args.lef)
    if not args.level:
        verdict(False, "budgets: no level given")

    # cells of each level, its own standard cells only
    placed = {}
    for level in args.level:
        name, path = level.split("=", 1)
        components = read_def(path, nets=False)["components"]
        unknown = sorted({master for master, *_ in components.values() if master not in macros})
        if unknown:
            verdict(False, f"{name}: {len(unknown)} masters not in the LEF files, first {unknown[0]}")
            continue
        cells = slvt = blocks = 0
        area = hold_area = 0.0
        for inst, (master, *_) in components.items():
            kind = macros[master]["class"]
            if kind.startswith("BLOCK"):
                blocks += 1
                continue
            if kind.startswith(LEFT_OUT):
                continue
            width, height = macros[master]["size"]
            cells += 1
            area += width * height
            slvt += master.endswith("_SL")
            # hold repair names its buffers hold<N>
            if inst.startswith("hold"):
                hold_area += width * height
        if cells == 0:
            verdict(False, f"{name}: no standard cells in {path}")
            continue
        tiles = sum(master == "dpd_tile" for master, *_ in components.values())
        placed[name] = (cells, tiles)
        print(f"INFO placed cells {name}: {cells} (taps, end caps and fill left out{f', {blocks} blocks' if blocks else ''})")
        note = f", {blocks} blocks left out" if blocks else ""
        verdict(slvt / cells <= SLVT_LIMIT,
                f"SLVT share {name}: {slvt} of {cells} cells, {100 * slvt / cells:.1f}% (limit {100 * SLVT_LIMIT:.0f}%){note}")
        verdict(hold_area / area < HOLD_LIMIT,
                f"hold buffers {name}: {hold_area:.1f} of {area:.1f} um2, {100 * hold_area / area:.2f}% "
                f"(limit under {100 * HOLD_LIMIT:.0f}%)")

    # the partition: the top's own cells and one set for each tile it places
    if "tile" in placed and "top" in placed:
        (tile_cells, _), (top_cells, copies) = placed["tile"], placed["top"]
        print(f"INFO placed cells partition: {copies} x {tile_cells} + {top_cells} = {copies * tile_cells + top_cells}")

    # starting utilisation: the synthesized cells, flops at their scan twins' size,
    # over the outline, which is the fewest rows in steps of row_step that keep it at 58% or under
    settings = read_settings(args.settings)
    layout = read_def(args.tile_def, nets=False)
    units, die = layout["units"], layout["die"]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    row_height, row_step = float(settings["row_height"]), int(settings["row_step"])
    instances = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", open(args.netlist).read(), re.M)
    missing = sorted({cell for cell in instances if settings["scan_map"].get(cell, cell) not in macros})
    if not instances or missing:
        verdict(False, f"starting utilisation: {len(instances)} cells read, unknown masters {missing[:3]}")
    else:
        cell_area = sum(math.prod(macros[settings["scan_map"].get(cell, cell)]["size"]) for cell in instances)
        start = cell_area / (width * height)
        fewer = cell_area / (width * (height - row_step * row_height))
        rows = round(height / row_height)
        verdict(start <= START_UTILISATION < fewer and rows % row_step == 0,
                f"starting utilisation tile: {100 * start:.2f}% of {width:.3f} x {height:.3f} um ({rows} rows), "
                f"{100 * fewer:.2f}% at {row_step} rows fewer, for {100 * START_UTILISATION:.0f}% "
                f"({len(instances)} cells, {cell_area:.1f} um2 with scan flops)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
