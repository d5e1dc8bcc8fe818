#!/usr/bin/env python3
"""Check a placed dpd_tile, or the placed top's outline, against the floorplan targets.

For the tile: the placed DEF, the flow's settings and, for the starting
utilisation, the synthesized netlist. For the top: its placed DEF, the tile's
LEF and the strip's settings. Prints one line per check and exits 1 if any fails.
"""

import argparse
import glob
import os
import re
import sys

PARTNERS = [("hist_in", "hist_out", 28), ("wrap_out", "wrap_in", 28), ("capt_out", "capt_in", 210),
            ("coef_in", "coef_out", 21), ("ctrl_in", "ctrl_out", 3), ("scan_in", "scan_out", 16)]
WEST = ["hist_in", "wrap_out", "capt_out", "coef_in", "ctrl_in", "scan_in", "scan_en_in"]
EAST = ["hist_out", "wrap_in", "capt_in", "coef_out", "ctrl_out", "scan_out", "scan_en_out"]
NORTH = ["clk", "code_in", "tile_index"]
SOUTH = ["code_out"]
WIDTHS = {"hist_in": 28, "hist_out": 28, "wrap_in": 28, "wrap_out": 28, "capt_in": 210, "capt_out": 224,
          "coef_in": 21, "coef_out": 21, "ctrl_in": 3, "ctrl_out": 3, "scan_in": 16, "scan_out": 16,
          "code_in": 14, "code_out": 14, "tile_index": 4}
TARGET_UTILISATION = 58.0
UTILISATION_SLACK = 3.0
MAX_CHANNEL = 10.0
# the strip's outline: about 5:1, or 7:1 for the lower strip, held within 5%
RATIO_TOLERANCE = 0.05
TILE_COUNT = 16
TOP_TILE_LAYER = 6


def read_settings(paths):
    values = {}
    text = "\n".join(open(path).read() for path in paths)
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").strip()
    scan_map = re.search(r"^\s*set\s+scan_map\s+\{([^}]*)\}", text, re.M)
    words = scan_map.group(1).split() if scan_map else []
    values["scan_map"] = dict(zip(words[::2], words[1::2]))
    return values


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = unescape(block.split()[0])
        if "+ SPECIAL" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", block)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        corners = [transform(x, y, orient) for x, y in ((x0, y0), (x1, y1))]
        xs = [px + c[0] for c in corners]
        ys = [py + c[1] for c in corners]
        pins[name] = (layer.group(1), min(xs), min(ys), max(xs), max(ys))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", match.group(3))
        components[unescape(match.group(1))] = (match.group(2), placed is not None)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        nets[unescape(match.group(1))] = [(unescape(a), unescape(b))
                                          for a, b in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return units, die, rows, pins, components, nets


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def lef_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")):
        text = open(path).read()
        for name, w, h in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = float(w) * float(h)
    return sizes


def bits(base):
    return [f"{base}[{i}]" for i in range(WIDTHS[base])] if base in WIDTHS else [base]


def layer_number(name):
    return int(name.lstrip("M"))


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {what}{': ' + detail if detail else ''}")
        if not ok:
            self.failed += 1


def trace_chains(pins, components, nets, chains, report):
    by_pin = {}
    for net, terms in nets.items():
        for term in terms:
            by_pin[term] = net

    # repair may move a scan input behind buffers or a pair of inverters
    def is_repeater(inst):
        master = components.get(inst, ("", False))[0]
        return master.startswith(("BUF", "HB", "INV"))

    def next_hops(net, seen_nets):
        hops = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                hops.append(("PIN", pin))
            elif pin == "SI" and components.get(inst, ("",))[0].startswith("SDFH"):
                hops.append((inst, "SI"))
            elif pin == "A" and is_repeater(inst):
                out = by_pin.get((inst, "Y"))
                if out and out not in seen_nets:
                    seen_nets.add(out)
                    hops.extend(next_hops(out, seen_nets))
        return hops

    # spare flops have their inputs tied and sit on no chain
    spares = {name for name, (master, _) in components.items()
              if master.startswith("SDFH") and re.fullmatch(r"spare_\d+_dff", name)}
    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")} - spares
    chained = set()
    lengths = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        net = by_pin.get(("PIN", start))
        length = 0
        problem = ""
        while True:
            if net is None:
                problem = "chain is open"
                break
            hops = [hop for hop in next_hops(net, {net}) if hop != ("PIN", start)]
            if ("PIN", end) in hops:
                break
            scan = [hop for hop in hops if hop[1] == "SI"]
            if len(scan) != 1:
                problem = f"{len(scan)} scan inputs after {length} flops"
                break
            inst = scan[0][0]
            if inst in chained:
                problem = f"{inst} is in two chains"
                break
            chained.add(inst)
            length += 1
            net = by_pin.get((inst, "QN"))
        report.check(not problem and length > 0, f"scan chain {chain} from {start} to {end}",
                     problem or f"{length} flops")
        lengths.append(length)
    report.check(chained == flops, "every scan flop on a chain",
                 f"{len(chained)} of {len(flops)} scan flops chained, {len(spares)} spare flops aside")
    report.check(not chained & spares, "no spare flop on a chain",
                 f"{len(chained & spares)} spare flops chained" if chained & spares else "")
    plain = [name for name, (master, _) in components.items() if re.match(r"DFF|DHL|DLL", master)]
    report.check(not plain, "no flop without scan", f"{len(plain)} plain flops" if plain else "")
    return lengths


def check_strip(def_file, tile_lef, settings, die_ratio, report):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    ratio = width / height
    report.check(abs(ratio / die_ratio - 1) <= RATIO_TOLERANCE,
                 f"die ratio within {100 * RATIO_TOLERANCE:.0f}% of {die_ratio:g}:1",
                 f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1")

    size = re.search(r"MACRO dpd_tile\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(tile_lef).read(), re.S)
    tiles = sorted((int(x), int(y)) for x, y in
                   re.findall(r"^\s*- \S+ dpd_tile \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) N ;", text, re.M))
    if not size or len(tiles) != TILE_COUNT:
        report.check(False, f"{TILE_COUNT} tiles in R0 and the tile's size",
                     f"{len(tiles)} tiles found, size {'found' if size else 'missing'}")
        return
    tile_width = round(float(size.group(1)) * units)
    grid = round(float(settings["x_grid"]) * units)
    pitch = tile_width + round(float(settings["tile_channel"]) * units)
    pitch += (-pitch) % grid
    steps = {b[0] - a[0] for a, b in zip(tiles, tiles[1:])}
    report.check(steps == {pitch} and len({y for _, y in tiles}) == 1,
                 "tiles in one row at the tile width and channel on the common grid",
                 f"steps {sorted(s / units for s in steps)} um, pitch {pitch / units} um")
    east = tiles[-1][0] + pitch
    report.check(east == die[2], "the row ends one channel inside the east edge",
                 f"last tile ends at {(tiles[-1][0] + tile_width) / units} um, die {die[2] / units} um")
    print(f"INFO top region {tiles[0][0] / units:.3f} um, tile {tile_width / units} um, pitch {pitch / units} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", help="placed tile")
    parser.add_argument("--top-def", help="placed top, for the strip's outline")
    parser.add_argument("--tile-lef", help="the tile's abstract, with --top-def")
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilisation")
    parser.add_argument("--ratio", type=float, default=5.0, help="the strip's width to height, 5 or 7")
    args = parser.parse_args()
    if bool(args.def_file) == bool(args.top_def) or (args.top_def and not args.tile_lef):
        parser.error("give --def, or --top-def with --tile-lef")

    report = Report()
    settings = read_settings(args.settings)
    if args.top_def:
        check_strip(args.top_def, args.tile_lef, settings, args.ratio, report)
        print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
        return 1 if report.failed else 0
    units, die, rows, pins, components, nets = read_def(args.def_file)
    sizes = lef_sizes()

    # outline and row grid
    site_w = round(float(settings["site_width"]) * units)
    row_h = round(float(settings["row_height"]) * units)
    width, height = die[2] - die[0], die[3] - die[1]
    # the floorplan derives the outline from the cell area unless the settings fix it
    sites = int(settings["tile_sites"]) if "tile_sites" in settings else width // site_w
    row_count = int(settings["tile_rows"]) if "tile_rows" in settings else len(rows)
    report.check(die[:2] == [0, 0] and width == sites * site_w and height == row_count * row_h,
                 "outline is whole sites by whole rows", f"{width / units} x {height / units} um")
    grid_ok = len(rows) == row_count and all(
        int(x) == 0 and int(y) == index * row_h and int(count) == sites and int(step) == site_w
        for index, (_, x, y, count, _, step, _) in enumerate(sorted(rows, key=lambda r: int(r[2]))))
    report.check(grid_ok, "rows fill the die, core equal to die", f"{len(rows)} rows")
    step = int(settings.get("row_step", 1))
    report.check(row_count % step == 0, f"rows a multiple of {step}, the pin grid", f"{row_count} rows")

    # pitch on the common grid
    grid = round(float(settings["x_grid"]) * units)
    pitch = width + round(float(settings["tile_channel"]) * units)
    report.check(width % grid == 0, "tile width a multiple of the common grid", f"{width / units} um")
    report.check(pitch % grid == 0 and pitch - width <= MAX_CHANNEL * units,
                 "tile pitch a multiple of the common grid, channel at most 10 um",
                 f"pitch {pitch / units} um, channel {(pitch - width) / units} um")

    # utilisation
    core = width * height / units ** 2
    unknown = sorted({m for m, _ in components.values() if m not in sizes})
    placed = sum(sizes.get(m, 0.0) for m, _ in components.values())
    report.check(not unknown, "every cell has a size", ", ".join(unknown[:5]))
    report.check(all(p for _, p in components.values()), "every cell placed")
    print(f"INFO placed utilisation {100 * placed / core:.1f}% (cells and taps over the core)")
    if args.netlist:
        cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", open(args.netlist).read(), re.M)
        twins = settings["scan_map"]
        start = 100 * sum(sizes.get(twins.get(c, c), 0.0) for c in cells) / core
        report.check(abs(start - TARGET_UTILISATION) <= UTILISATION_SLACK,
                     "starting utilisation near 58%", f"{start:.1f}% of the synthesized netlist, flops as scan flops")
    else:
        report.check(False, "starting utilisation near 58%", "no netlist given")

    # pins: sides, layers, partners
    expected = {}
    for base in WEST:
        for name in bits(base):
            expected[name] = ("west", settings["wrap_pin_layer"] if base == "wrap_out" else settings["side_pin_layer"])
    for base in EAST:
        for name in bits(base):
            expected[name] = ("east", settings["wrap_pin_layer"] if base == "wrap_in" else settings["side_pin_layer"])
    for base in NORTH:
        for name in bits(base):
            expected[name] = ("north", settings["edge_pin_layer"])
    for base in SOUTH:
        for name in bits(base):
            expected[name] = ("south", settings["edge_pin_layer"])
    missing = sorted(set(expected) - set(pins))
    extra = sorted(set(pins) - set(expected))
    report.check(not missing and not extra, "ports as planned",
                 f"missing {missing[:5]} extra {extra[:5]}" if missing or extra else f"{len(expected)} ports")
    wrong_side, wrong_layer, unplaced = [], [], []
    for name, (side, layer) in expected.items():
        pin = pins.get(name)
        if pin is None:
            unplaced.append(name)
            continue
        pin_layer, x0, y0, x1, y1 = pin
        touches = {"west": x0 == 0, "east": x1 == width, "north": y1 == height, "south": y0 == 0}[side]
        if not touches:
            wrong_side.append(name)
        if pin_layer != layer:
            wrong_layer.append(f"{name} on {pin_layer}")
    report.check(not unplaced, "every port has a placed pin", ", ".join(unplaced[:5]))
    report.check(not wrong_side, "pins on their planned edges", ", ".join(wrong_side[:5]))
    report.check(not wrong_layer, "pins on their planned layers", ", ".join(wrong_layer[:5]))
    misaligned = []
    for west, east, count in PARTNERS:
        for i in range(count):
            a, b = pins.get(f"{west}[{i}]"), pins.get(f"{east}[{i}]")
            if a is None or b is None or (a[2] + a[4]) != (b[2] + b[4]):
                misaligned.append(f"{west}[{i}]")
    a, b = pins.get("scan_en_in"), pins.get("scan_en_out")
    if a is None or b is None or (a[2] + a[4]) != (b[2] + b[4]):
        misaligned.append("scan_en_in")
    report.check(not misaligned, "east pins at the y of their west partners", ", ".join(misaligned[:5]))

    # routing layers
    layers = []
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        layers.append(layer_number(high) <= TOP_TILE_LAYER and layer_number(low) >= 1)
    pin_layers = [settings[k] for k in ("side_pin_layer", "wrap_pin_layer", "edge_pin_layer")]
    report.check(all(layers) and all(layer_number(l) <= TOP_TILE_LAYER for l in pin_layers),
                 "routing and pins within M1 to M6",
                 f"signal {settings['signal_layers']}, clock {settings['clock_layers']}")

    # scan chains
    chains = int(settings["scan_chains"])
    report.check(chains == 16, "16 scan chains in the settings", str(chains))
    lengths = trace_chains(pins, components, nets, chains, report)
    if lengths:
        print(f"INFO chain lengths {min(lengths)} to {max(lengths)}")

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
