#!/usr/bin/env python3
"""Copy a final DEF with one planted spare fault."""

import argparse
import re
import sys
from collections import Counter, defaultdict

PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
UNHELD_MASTERS = re.compile(r"^(BUF|HB|TAP|TIE|FILL|DECAP)")


def fail(text):
    sys.exit(f"make_bad_spares: {text}")


class Section:
    """One DEF section split into its statements, each kept as text."""

    def __init__(self, text, name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            fail(f"no {name} section")
        self.name = name
        self.span = (match.start(), match.start(2) + len(match.group(2)))
        self.parts = [part for part in re.split(r"(?m)^(?=\s*- )", match.group(2)) if part.strip()]

    def names(self):
        return [part.split()[1] for part in self.parts]

    def text(self):
        return f"{self.name} {len(self.parts)} ;\n" + "".join(self.parts)


def write(text, sections, path):
    for section in sorted(sections, key=lambda item: -item.span[0]):
        text = text[:section.span[0]] + section.text() + text[section.span[1]:]
    open(path, "w").write(text)


def places(components):
    result = {}
    for part in components.parts:
        tokens = part.split()
        match = PLACE.search(part)
        if match:
            result[tokens[1]] = (tokens[2], int(match.group(2)), int(match.group(3)))
    return result


def move(components, names, shift):
    for index, part in enumerate(components.parts):
        if part.split()[1] in names:
            components.parts[index] = PLACE.sub(
                lambda match: f"+ {match.group(1)} ( {int(match.group(2)) + shift} {match.group(3)} )", part, count=1)


def delete_group(components, nets, group):
    prefix = f"spare_{group}_"
    before = (len(components.parts), len(nets.parts))
    components.parts = [part for part in components.parts if not part.split()[1].startswith(prefix)]
    nets.parts = [part for part in nets.parts if part.split()[1] not in (prefix + "low", prefix + "high")]
    cells, tie_nets = before[0] - len(components.parts), before[1] - len(nets.parts)
    if cells == 0 or tie_nets != 2:
        fail(f"group {group} has {cells} cells and {tie_nets} tie nets")
    return f"group {group} taken out, {cells} cells and {tie_nets} tie nets"


def shift_east_column(components, units):
    placed = places(components)
    members = defaultdict(list)
    for name in placed:
        match = re.match(r"^spare_(\d{2})_", name)
        if match:
            members[match.group(1)].append(name)
    anchors = {group: min(placed[name][1] for name in names) for group, names in members.items()}

    # columns: anchors more than 2 um apart start a new one
    columns = []
    for group in sorted(anchors, key=anchors.get):
        if columns and anchors[group] - anchors[columns[-1][-1]] <= 2 * units:
            columns[-1].append(group)
        else:
            columns.append([group])
    if len(columns) < 2:
        fail(f"{len(columns)} spare columns found, need two or more")
    east, west = columns[-1], columns[-2]
    pitch = (Counter(anchors[group] for group in east).most_common(1)[0][0]
             - Counter(anchors[group] for group in west).most_common(1)[0][0])
    moved = {name for group in east for name in members[group]}
    move(components, moved, -pitch)
    return (f"{len(east)} groups of the east column ({' '.join(sorted(east))}), {len(moved)} cells, "
            f"moved west by {pitch / units:.3f} um")


def take_pin(nets, cell, pin):
    for index, part in enumerate(nets.parts):
        if f"( {cell} {pin} )" in part:
            nets.parts[index] = part.replace(f" ( {cell} {pin} )", "", 1)
            return part.split()[1]
    fail(f"{cell}/{pin} on no net")


def add_pin(nets, net, cell, pin):
    for index, part in enumerate(nets.parts):
        if part.split()[1] == net:
            nets.parts[index] = part.replace(f"- {net} ", f"- {net} ( {cell} {pin} ) ", 1)
            return
    fail(f"no net {net}")


def nearest_net(nets, placed, cell, chosen):
    """The net that chosen() accepts with the connection nearest to cell, and its distance."""
    _, x, y = placed[cell]
    best = None
    for part in nets.parts:
        net = part.split()[1]
        connections = CONNECTION.findall(part.split("+")[0] if "+" in part else part)
        if net.startswith("spare_") or not chosen(part, connections):
            continue
        for inst, inst_pin in connections:
            if inst in placed and not inst.startswith("spare_"):
                distance = abs(placed[inst][1] - x) + abs(placed[inst][2] - y)
                if best is None or distance < best[1]:
                    best = (net, distance)
    if best is None:
        fail(f"no net to put {cell} on")
    return best


def functional(placed):
    def chosen(part, connections):
        if re.search(r"\+ USE (CLOCK|POWER|GROUND|RESET|SCAN)", part) or len(connections) < 2:
            return False
        return not any(inst in placed and placed[inst][0].startswith("TIE") for inst, _ in connections)
    return chosen


def clock_leaf(part, connections):
    return "+ USE CLOCK" in part and any(pin == "CLK" for _, pin in connections)


def rewire(components, nets, units, cell, pin, chosen, label):
    placed = places(components)
    if cell not in placed:
        fail(f"no placed cell {cell}")
    tie_net = take_pin(nets, cell, pin)
    net, distance = nearest_net(nets, placed, cell, chosen)
    add_pin(nets, net, cell, pin)
    return f"{cell}/{pin} moved from {tie_net} onto {label} {net}, {distance / units:.3f} um away"


def move_outside(components, units):
    placed = places(components)
    tiles = sorted(x for master, x, _ in placed.values() if master == "dpd_tile")
    if len(tiles) < 2:
        fail(f"{len(tiles)} tiles placed, need two to find the pitch")
    pitch = tiles[1] - tiles[0]
    logic = sorted((x, name) for name, (master, x, _) in placed.items()
                   if x >= tiles[0] and master != "dpd_tile" and not name.startswith("spare_")
                   and not UNHELD_MASTERS.match(master))
    if not logic:
        fail("no logic cell east of the first tile")
    x, name = logic[0]
    move(components, {name}, pitch)
    return f"{name} ({placed[name][0]}) moved east by {pitch / units:.3f} um to x {(x + pitch) / units:.3f} um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("delete", "column", "input", "clock", "outside"),
                        help="a group taken out, the east column moved onto the next, a spare input on a functional "
                        "net, a spare clock on a leaf of the tree, or a logic cell moved a tile pitch east of tile 0")
    parser.add_argument("layout", help="a final DEF with spare groups")
    parser.add_argument("output")
    parser.add_argument("--group", default="07", help="the group index, two digits (delete)")
    parser.add_argument("--pin", default="spare_05_nand2/A", help="CELL/PIN (input, clock)")
    args = parser.parse_args()

    text = open(args.layout).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"no UNITS in {args.layout}")
    units = int(units.group(1))
    components, nets = Section(text, "COMPONENTS"), Section(text, "NETS")
    cell, _, pin = args.pin.partition("/")

    if args.fault == "delete":
        result = delete_group(components, nets, args.group)
    elif args.fault == "column":
        result = shift_east_column(components, units)
    elif args.fault == "input":
        result = rewire(components, nets, units, cell, pin, functional(places(components)), "the functional net")
    elif args.fault == "clock":
        result = rewire(components, nets, units, cell, pin, clock_leaf, "the clock leaf net")
    else:
        result = move_outside(components, units)
    write(text, (components, nets), args.output)
    print(f"make_bad_spares: {result}")


if __name__ == "__main__":
    main()
