#!/usr/bin/env python3
"""Copy a final DEF with one planted spare fault."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from layout_files import placed_pin, read_lef_macros, read_vias, route_shapes  # noqa: E402

PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
ORIENTED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
ROUTE = re.compile(r"\+ ROUTED (.*?)(?=\s\+ |\s;\s*$)", re.S)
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


def net_index(nets, cell, pin):
    for index, part in enumerate(nets.parts):
        if f"( {cell} {pin} )" in part:
            return index
    fail(f"{cell}/{pin} on no net")


def meet(shapes, others):
    return any(layer == other_layer and x0 <= other_x1 and other_x0 <= x1 and y0 <= other_y1 and other_y0 <= y1
               for layer, x0, y0, x1, y1 in shapes for other_layer, other_x0, other_y0, other_x1, other_y1 in others)


def unroute_pin(text, components, nets, units, cell, pin, lefs):
    """Take out the wiring that reaches cell/pin and every wire or via that then
    joins no other pin of the net, so the rest of the net stays whole."""
    index = net_index(nets, cell, pin)
    part = nets.parts[index]
    net = part.split()[1]
    route = ROUTE.search(part)
    if not route:
        fail(f"{net} is not routed")
    routes = re.split(r"\s+NEW\s+", route.group(1).strip())
    vias = read_vias(lefs, text)
    try:
        wiring = [[box for element in route_shapes(["+", "ROUTED"] + statement.split(), vias) for box in element]
                  for statement in routes]
    except (ValueError, IndexError) as error:
        fail(f"{net}: {error}")

    # the net's pins in place
    macros = read_lef_macros(lefs)
    orients = {}
    for component in components.parts:
        match = ORIENTED.search(component)
        if match:
            orients[component.split()[1]] = (component.split()[2], int(match.group(1)), int(match.group(2)),
                                             match.group(3))
    pins = {}
    for inst, inst_pin in CONNECTION.findall(part[:route.start()]):
        if inst not in orients:
            fail(f"{inst} of {net} not placed")
        master, x, y, orient = orients[inst]
        if master not in macros:
            fail(f"{master} not in the LEF files")
        pins[(inst, inst_pin)] = placed_pin(macros[master], inst_pin, x, y, orient, units)
    target = pins.pop((cell, pin))
    if not pins:
        fail(f"{net} has no pin but {cell}/{pin}")

    # pieces of metal and pins, joined where they meet
    count = len(wiring)
    shapes = wiring + list(pins.values())
    neighbours = [{other for other in range(len(shapes)) if other != number and meet(shapes[number], shapes[other])}
                  for number in range(len(shapes))]

    def whole(kept):
        seen, stack = {count}, [count]
        while stack:
            for other in neighbours[stack.pop()]:
                if other not in seen and (other >= count or other in kept):
                    seen.add(other)
                    stack.append(other)
        return all(number in seen for number in range(count, len(shapes)))

    kept = {number for number in range(count) if not meet(wiring[number], target)}
    if len(kept) == count:
        fail(f"no wire or via of {net} on {cell}/{pin}")
    if not whole(kept):
        fail(f"taking the wiring off {cell}/{pin} cuts other pins of {net} off")
    for number in sorted(kept):
        if whole(kept - {number}):
            kept.discard(number)
    if any(meet(wiring[number], target) for number in kept):
        fail(f"{cell}/{pin} still reached")
    rest = "\n      NEW ".join(routes[number] for number in sorted(kept))
    nets.parts[index] = part[:route.start()] + "+ ROUTED " + rest + part[route.end():]
    return (f"{cell}/{pin} left unrouted, {count - len(kept)} of {count} wires and vias of {net} taken out, "
            f"its other {len(pins)} pins still joined")


def unroute_net(nets, net):
    for index, part in enumerate(nets.parts):
        if part.split()[1] == net:
            route = ROUTE.search(part)
            if not route:
                fail(f"{net} is not routed")
            nets.parts[index] = part[:route.start()].rstrip() + part[route.end():]
            routes = re.split(r"\s+NEW\s+", route.group(1).strip())
            return f"the routing of {net} taken out, {len(routes)} wires and vias"
    fail(f"no net {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("delete", "column", "input", "clock", "outside", "branch", "unrouted"),
                        help="a group taken out, the east column moved onto the next, a spare input on a functional "
                        "net, a spare clock on a leaf of the tree, a logic cell moved a tile pitch east of tile 0, "
                        "the wiring to one pin of a tie net taken out, or a tie net's whole routing taken out")
    parser.add_argument("layout", help="a final DEF with spare groups")
    parser.add_argument("output")
    parser.add_argument("--group", default="07", help="the group index, two digits (delete)")
    parser.add_argument("--pin", default="spare_05_nand2/A", help="CELL/PIN (input, clock, branch)")
    parser.add_argument("--net", default="spare_12_low", help="the tie net (unrouted)")
    parser.add_argument("--lef", action="append", default=[], help="a LEF file of the cells, once a file (branch)")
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
    elif args.fault == "branch":
        if not args.lef:
            fail("no --lef for the pin shapes")
        result = unroute_pin(text, components, nets, units, cell, pin, args.lef)
    elif args.fault == "unrouted":
        result = unroute_net(nets, args.net)
    else:
        result = move_outside(components, units)
    write(text, (components, nets), args.output)
    print(f"make_bad_spares: {result}")


if __name__ == "__main__":
    main()
