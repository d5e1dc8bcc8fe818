#!/usr/bin/env python3
"""Check a level's spare cells in its final layout: count, area share, wiring and its routing, placement and reach."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from layout_files import placed_pin, read_lef_macros, read_text, read_vias, route_shapes, section, statements, unescape

# kind: (master, cells a group, tie net of its inputs)
PLAN = {
    "dff": ("SDFHx1_ASAP7_75t_L", 1, "low"),
    "nand2": ("NAND2x1_ASAP7_75t_L", 1, "high"),
    "nor2": ("NOR2x1_ASAP7_75t_L", 1, "low"),
    "inv": ("INVx1_ASAP7_75t_L", 2, None),
    "buf": ("BUFx2_ASAP7_75t_L", 1, "low"),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1, "high"),
    "oai22": ("OAI22x1_ASAP7_75t_L", 1, "low"),
    "xor2": ("XOR2x2_ASAP7_75t_L", 1, "low"),
    "xnor2": ("XNOR2x2_ASAP7_75t_L", 1, "high"),
    "ao22": ("AO22x1_ASAP7_75t_L", 1, "high"),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1, None),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1, None),
}
INVERTER_TIES = {"inv_0": "low", "inv_1": "high"}
TIE_KINDS = {"tiehi": "high", "tielo": "low"}

SHARE_RANGE = (0.01, 0.02)
REACH_LIMIT = 20.0
UNHELD_KINDS = ("buffer", "tap", "tie")
SPARE_NAME = re.compile(r"^spare_(\d{2})_(\w+?)(?:_([01]))?$")
TIE_NET = re.compile(r"^spare_(\d{2})_(low|high)$")

# sign-off's cell_area_um2: every CORE cell, tie cells included, with taps,
# fill and decap (CORE SPACER) left out
AREA_LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")


class Unreadable(Exception):
    pass


def read_pins(paths):
    """{macro: {pin: (direction, use)}} from the LEF files."""
    pins = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            table = pins.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
                direction = re.search(r"^\s*DIRECTION (\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
                table[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
    return pins


def read_sites(paths):
    """{site: (width, height)} in microns from the LEF files."""
    sites = {}
    for path in paths:
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1\s*$", read_text(path), re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_layout(path, sites, lef_paths):
    """Units, rows' bounding box, components {name: (master, x, y, orient)},
    nets {name: (connections, use)} and the tie nets' wiring {name: elements}
    of a DEF."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    units = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        if match.group(1) not in sites:
            raise Unreadable(f"{path}: site {match.group(1)} not in the LEF files")
        width, height = (round(value * units) for value in sites[match.group(1)])
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    if not rows:
        raise Unreadable(f"{path}: no ROW statements")
    components = {}
    try:
        for tokens in statements(section(text, "COMPONENTS")):
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                    break
            components[unescape(tokens[0])] = (tokens[1],) + (place or (None, None, None))
        nets = {}
        wiring = {}
        vias = read_vias(lef_paths, text)
        for tokens in statements(section(text, "NETS")):
            connections = []
            index = 1
            while index < len(tokens) and tokens[index] == "(":
                connections.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
                index += 4
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            nets[unescape(tokens[0])] = (connections, use)
            if TIE_NET.match(unescape(tokens[0])):
                wiring[unescape(tokens[0])] = route_shapes(tokens[index:], vias)
    except (ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return units, core, components, nets, wiring


def read_halo(path):
    match = re.search(r"^set macro_halo \{([\d.]+) ([\d.]+)\}", read_text(path), re.M)
    if not match:
        raise Unreadable(f"{path}: no macro_halo")
    return float(match.group(1)), float(match.group(2))


def placed_box(component, macros, units):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def tie_reach(connections, elements, components, macros, spares, units):
    """{(cell, pin): "joined", "apart" or "unreached"} for a tie net's cells: the
    pin met by the net's wiring on one piece with the tie cell's output, met on
    another piece, or not met. Wires count by their centre lines and vias by
    their origins, so two pieces meet only where their metal surely overlaps."""
    pieces = list(elements)
    pin_piece = {}
    for inst, pin in connections:
        if inst not in components:
            continue
        master, x, y, orient = components[inst]
        pin_piece[(inst, pin)] = len(pieces)
        pieces.append(placed_pin(macros[master], pin, x, y, orient, units))
    parent = list(range(len(pieces)))

    def find(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    # pieces joined where their boxes meet on a layer
    touched = set()
    by_layer = defaultdict(list)
    for number, piece in enumerate(pieces):
        for layer, x0, y0, x1, y1 in piece:
            by_layer[layer].append((x0, y0, x1, y1, number))
    for boxes in by_layer.values():
        boxes.sort()
        for first, (x0, y0, x1, y1, number) in enumerate(boxes):
            for other_x0, other_y0, other_x1, other_y1, other in boxes[first + 1:]:
                if other_x0 > x1:
                    break
                if other_y0 <= y1 and y0 <= other_y1 and number != other:
                    parent[find(number)] = find(other)
                    if (number < len(elements)) != (other < len(elements)):
                        touched.add(max(number, other))

    drivers = {find(pin_piece[key]) for key in pin_piece
               if key[0] in spares and spares[key[0]][1] in TIE_KINDS and pin_piece[key] in touched}
    result = {}
    for key, number in pin_piece.items():
        if number not in touched:
            result[key] = "unreached"
        elif find(number) not in drivers:
            result[key] = "apart"
        else:
            result[key] = "joined"
    return result


def cell_kind(master, kind_class):
    if kind_class == "CORE WELLTAP":
        return "tap"
    if kind_class.startswith("CORE TIE"):
        return "tie"
    for prefix, kind in (("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"), ("CKINV", "inverter"),
                         ("ICG", "clock gate"), ("DFF", "flop"), ("SDF", "flop")):
        if master.startswith(prefix):
            return kind
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("tile", "top"))
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and block")
    parser.add_argument("--groups", type=int, required=True, help="spare groups the level must hold")
    parser.add_argument("--strip", help="the strip's settings, for the macro halo (top only)")
    parser.add_argument("--tile-master", default="dpd_tile")
    parser.add_argument("--used", help="spares that a metal change used, one name a line")
    args = parser.parse_args()

    level = args.level
    failed = 0
    items = 0

    def verdict(ok, text):
        nonlocal failed, items
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        items += 1
        failed += not ok

    # inputs
    paths = [args.layout] + args.lef + ([args.strip] if args.strip else []) + ([args.used] if args.used else [])
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"FAIL spares {level}: cannot read {', '.join(missing)}")
        return 2
    if level == "top" and not args.strip:
        print("FAIL spares top: no --strip for the macro halo")
        return 2
    try:
        macros = read_lef_macros(args.lef)
        pins = read_pins(args.lef)
        units, core, components, nets, wiring = read_layout(args.layout, read_sites(args.lef), args.lef)
        halo = read_halo(args.strip) if args.strip else (0.0, 0.0)
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL spares {level}: {error}")
        return 2
    unknown = sorted({master for master, *_ in components.values() if master not in macros})
    if unknown:
        print(f"FAIL spares {level}: {len(unknown)} masters not in the LEF files: {' '.join(unknown[:5])}")
        return 2
    unsized = sorted({master for master, *_ in components.values() if macros[master]["size"] is None})
    if unsized:
        print(f"FAIL spares {level}: no SIZE in the LEF files for {' '.join(unsized[:5])}")
        return 2
    unplaced = sorted(name for name, (_, x, *_) in components.items() if x is None)
    if unplaced:
        print(f"FAIL spares {level}: {len(unplaced)} components unplaced, first {unplaced[0]}")
        return 2
    print(f"INFO spares {level}: read {args.layout}, {len(components)} components, {len(nets)} nets")

    # logic area: the whole core of the tile; at the top the band between the
    # memories' halo and the first tile, for the core's height
    west, south, east, north = (value / units for value in core)
    blocks = [name for name, (master, *_) in components.items() if macros[master]["class"].startswith("BLOCK")]
    if level == "top":
        tiles = [name for name in blocks if components[name][0] == args.tile_master]
        memories = [name for name in blocks if components[name][0] != args.tile_master]
        if not tiles or not memories:
            print(f"FAIL spares top: {len(tiles)} tiles and {len(memories)} memories placed, cannot bound the logic area")
            return 2
        first_tile = min(tiles, key=lambda name: components[name][1])
        memory_edge = max(placed_box(components[name], macros, units)[2] for name in memories)
        west, east = memory_edge + halo[0], components[first_tile][1] / units
        if east <= west:
            print(f"FAIL spares top: logic area from {west:.3f} to {east:.3f} um is empty")
            return 2
        print(f"INFO spares top: logic area x {west:.3f} to {east:.3f} um (memories' east edge {memory_edge:.3f} "
              f"+ halo {halo[0]:.3f}, {first_tile} at {east:.3f}), y {south:.3f} to {north:.3f} um")
    else:
        print(f"INFO spares {level}: logic area the core, x {west:.3f} to {east:.3f} um, y {south:.3f} to {north:.3f} um")

    # spare instances by name
    spares = {}
    misnamed = []
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        kind = match.group(2) if match else None
        if not match or kind not in PLAN or (kind == "inv") != (match.group(3) is not None):
            misnamed.append(name)
            continue
        spares[name] = (match.group(1), kind, match.group(3))

    # spares that a metal change took; they join logic and leave the tie rules
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")}
        unknown_used = sorted(used - set(spares))
        verdict(bool(used) and not unknown_used,
                f"spares used {level}: {len(used)} listed ({' '.join(sorted(used))})"
                + (f"; not spares: {' '.join(unknown_used)}" if unknown_used else "")
                + ("" if used else "; the list is empty"))
        used &= set(spares)

    # count per kind, by master
    spare_masters = Counter(components[name][0] for name in spares)
    for kind, (master, count, _) in PLAN.items():
        found = sum(1 for name, (_, named, _) in spares.items() if named == kind and components[name][0] == master)
        expected = args.groups * count
        verdict(found == expected,
                f"spare count {level} {kind}: {found} of {expected} ({master}, {args.groups} groups x {count})")
    wrong = sorted(name for name, (_, kind, _) in spares.items() if components[name][0] != PLAN[kind][0])
    plan_masters = {master for master, _, _ in PLAN.values()}
    foreign = sorted(master for master in spare_masters if master not in plan_masters)
    faults = []
    if misnamed:
        faults.append(f"{len(misnamed)} other names start spare_ ({' '.join(misnamed[:4])})")
    if wrong:
        faults.append(f"{len(wrong)} on another master ({' '.join(wrong[:4])}"
                      + (f"; masters {' '.join(foreign[:4])}" if foreign else "") + ")")
    verdict(not faults, f"spare names {level}: {len(spares)} spares; "
            + ("; ".join(faults) if faults else "every name starting spare_ as the plan gives it"))

    # groups, numbered 00 up
    members = defaultdict(set)
    for name, (group, kind, index) in spares.items():
        members[group].add(f"{kind}_{index}" if index else kind)
    expected_members = {f"inv_{index}" if kind == "inv" else kind
                        for kind, (_, count, _) in PLAN.items() for index in range(count)}
    expected_groups = {f"{group:02d}" for group in range(args.groups)}
    complete = sorted(group for group in members if group in expected_groups and members[group] == expected_members)
    absent = sorted(expected_groups - set(members))
    partial = sorted(group for group in members if group in expected_groups and group not in complete)
    extra = sorted(set(members) - expected_groups)
    verdict(len(complete) == args.groups and not extra,
            f"spare groups {level}: {len(complete)} of {args.groups} complete (00 to {args.groups - 1:02d})"
            + (f", missing {' '.join(absent)}" if absent else "")
            + (f", incomplete {' '.join(partial)}" if partial else "")
            + (f", beyond the count {' '.join(extra)}" if extra else ""))

    # area share, against sign-off's cell area
    cell_area = spare_area = 0.0
    for name, (master, *_) in components.items():
        kind_class = macros[master]["class"]
        if not kind_class.startswith("CORE") or kind_class.startswith(AREA_LEFT_OUT):
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
        if name in spares:
            spare_area += width * height
    if cell_area == 0:
        print(f"FAIL spares {level}: no standard cells")
        return 2
    share = spare_area / cell_area
    verdict(SHARE_RANGE[0] <= share <= SHARE_RANGE[1],
            f"spare area {level}: {spare_area:.4f} of {cell_area:.4f} um2, {100 * share:.2f}% "
            f"(from {100 * SHARE_RANGE[0]:.0f}% to {100 * SHARE_RANGE[1]:.0f}%; the cell area counts CORE cells and "
            f"ties, not taps, fill or decap)")

    # wiring: inputs on the group's own tie nets, outputs open
    net_of = {}
    for net, (connections, _) in nets.items():
        for connection in connections:
            net_of[connection] = net
    input_faults, output_faults, net_faults = [], [], []
    tie_inputs = []
    inputs = outputs = 0
    for name in sorted(used):
        group, kind, index = spares[name]
        ties = {f"spare_{group}_low", f"spare_{group}_high"}
        own_net = f"spare_{group}_{TIE_KINDS.get(kind) or INVERTER_TIES.get(f'inv_{index}') or PLAN[kind][2]}"
        joined, astray = [], []
        for pin, (direction, use) in sorted(pins.get(components[name][0], {}).items()):
            if use in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if net is not None and net not in ties:
                joined.append(f"{pin} {net}")
            elif direction == "INPUT" and net != own_net:
                astray.append(f"{pin} on {net or 'no net'}, not {own_net}")
            elif direction == "INPUT":
                tie_inputs.append((name, pin, net, own_net))
        verdict(bool(joined) and not astray, f"spare used {level} {name}: "
                + (f"joined to {', '.join(joined)}" if joined else "listed as used but still on its ties")
                + (f"; inputs left out of the change off their tie: {'; '.join(astray)}" if astray else ""))
    for name, (group, kind, index) in sorted(spares.items()):
        master = components[name][0]
        if master != PLAN[kind][0] or name in used:
            continue
        tie = TIE_KINDS.get(kind) or INVERTER_TIES.get(f"inv_{index}") or PLAN[kind][2]
        own_net = f"spare_{group}_{tie}"
        for pin, (direction, use) in sorted(pins.get(master, {}).items()):
            if use in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if kind in TIE_KINDS:
                outputs += 1
                if net != own_net:
                    output_faults.append(f"{name}/{pin} on {net or 'no net'}, not {own_net}")
            elif direction == "INPUT":
                inputs += 1
                tie_inputs.append((name, pin, net, own_net))
                if net != own_net:
                    input_faults.append(f"{name}/{pin} on {net or 'no net'}, not {own_net}")
            else:
                outputs += 1
                if net is not None:
                    output_faults.append(f"{name}/{pin} drives {net}")
    verdict(bool(spares) and not input_faults,
            f"spare inputs {level}: {inputs - len(input_faults)} of {inputs} input pins on their group's tie net"
            + (f"; {len(input_faults)} not, first {'; '.join(input_faults[:3])}" if input_faults else "")
            + ("" if spares else "; no spares"))
    verdict(bool(spares) and not output_faults,
            f"spare outputs {level}: {outputs - len(output_faults)} of {outputs} outputs as planned "
            "(ties on their group's net, the rest open)"
            + (f"; {len(output_faults)} not, first {'; '.join(output_faults[:3])}" if output_faults else "")
            + ("" if spares else "; no spares"))

    # routing: each tie input reached by its tie net's wiring, on one piece with
    # the tie cell's output
    routed_nets = {net for net, elements in wiring.items() if elements}
    reached = {}
    for net in sorted({own for _, _, _, own in tie_inputs} & routed_nets):
        reached.update(tie_reach(nets[net][0], wiring[net], components, macros, spares, units))
    routing_faults = defaultdict(list)
    for name, pin, net, own_net in tie_inputs:
        if net != own_net:
            reason = f"not on {own_net}"
        elif own_net not in routed_nets:
            reason = f"on {own_net}, which is not routed"
        elif reached[(name, pin)] == "unreached":
            reason = f"with no wire or via of {own_net} on the pin"
        elif reached[(name, pin)] == "apart":
            reason = f"on a piece of {own_net} apart from its tie cell"
        else:
            continue
        routing_faults[reason].append(f"{name}/{pin}")
    unrouted = sum(len(names) for names in routing_faults.values())
    tie_nets_wanted = {own for _, _, _, own in tie_inputs}
    verdict(bool(tie_inputs) and not routing_faults,
            f"spare tie routing {level}: {len(tie_inputs) - unrouted} of {len(tie_inputs)} tie inputs routed "
            f"(a wire or via of the tie net on the pin, joined through the net's wiring to its tie cell), "
            f"{len(routed_nets & tie_nets_wanted)} of {len(tie_nets_wanted)} tie nets routed"
            + "".join(f"; {len(names)} {reason} ({' '.join(names[:3])}"
                        + (f" and {len(names) - 3} more" if len(names) > 3 else "") + ")"
                        for reason, names in sorted(routing_faults.items()))
            + ("" if tie_inputs else "; no tie inputs"))
    for reason, names in sorted(routing_faults.items()):
        for name in names:
            print(f"  unrouted {name} {reason}")

    # nets that touch a spare: the group's two tie nets, holding its own cells only
    tie_nets = 0
    for net, (connections, use) in sorted(nets.items()):
        touched = [(inst, pin) for inst, pin in connections
                   if (inst in spares or inst.startswith("spare_")) and inst not in used]
        own = TIE_NET.match(net)
        if own:
            tie_nets += 1
            strangers = [f"{inst}/{pin}" for inst, pin in connections
                         if inst not in spares or spares[inst][0] != own.group(1)]
            drivers = [inst for inst, _ in connections if inst in spares and spares[inst][1] in TIE_KINDS]
            if strangers:
                net_faults.append(f"tie net {net} also reaches {' '.join(strangers[:3])}")
            if len(drivers) != 1:
                net_faults.append(f"tie net {net} has {len(drivers)} tie cells")
        elif touched:
            clocked = use == "CLOCK" or any(pins.get(components.get(inst, ("",))[0], {}).get(pin, ("", ""))[1] == "CLOCK"
                                            for inst, pin in connections if inst not in spares and inst != "PIN")
            label = "clock net" if clocked else "net"
            net_faults.append(f"{label} {net} reaches {' '.join(f'{inst}/{pin}' for inst, pin in touched[:3])}")
    verdict(bool(spares) and not net_faults,
            f"spare nets {level}: {tie_nets} tie nets, no spare on a clock or functional net"
            if spares and not net_faults else
            f"spare nets {level}: " + (f"{len(net_faults)} faults, first {'; '.join(net_faults[:3])}"
                                        if net_faults else "no spares"))

    # placement: inside the logic area and clear of every macro and its halo
    keep_out = []
    for name in blocks:
        x0, y0, x1, y1 = placed_box(components[name], macros, units)
        keep_out.append((name, x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1]))
    strays = []
    for name in sorted(spares):
        x0, y0, x1, y1 = placed_box(components[name], macros, units)
        if x0 < west - 1e-6 or x1 > east + 1e-6 or y0 < south - 1e-6 or y1 > north + 1e-6:
            strays.append(f"{name} at ({x0:.3f}, {y0:.3f}) outside the logic area")
            continue
        for block, bx0, by0, bx1, by1 in keep_out:
            if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                strays.append(f"{name} at ({x0:.3f}, {y0:.3f}) on {block} or its halo")
                break
    verdict(bool(spares) and not strays,
            f"spare places {level}: {len(spares) - len(strays)} of {len(spares)} spares in the logic area"
            + (f", first {'; '.join(strays[:3])}" if strays else ""))

    # reach from every standard cell in the logic area; fill and decap aside.
    # Outside it only buffers, taps and ties are let off, so that a logic cell
    # placed beyond the band (a top inverter by tile 0, say) still needs its spares.
    inside, held, counted = [], [], []
    for name, (master, x, y, _) in components.items():
        kind_class = macros[master]["class"]
        if name in spares or not kind_class.startswith("CORE") or kind_class.startswith("CORE SPACER"):
            continue
        point = (name, x / units, y / units)
        if west - 1e-6 <= point[1] < east and south - 1e-6 <= point[2] < north:
            inside.append(point)
        elif cell_kind(master, kind_class) in UNHELD_KINDS:
            counted.append(point)
        else:
            held.append(point)
    if not inside:
        print(f"FAIL spares {level}: no standard cell in the logic area")
        return 2
    sites = {kind: [(x / units, y / units) for name, (m, x, y, _) in components.items()
                    if name in spares and name not in used and spares[name][1] == kind and m == master]
             for kind, (master, _, _) in PLAN.items()}
    used_kinds = {spares[name][1] for name in used}

    def nearest(kind, x, y):
        return min(abs(x - sx) + abs(y - sy) for sx, sy in sites[kind])

    served = inside + held
    for kind, (master, _, _) in PLAN.items():
        if not sites[kind]:
            verdict(False, f"spare reach {level} {kind}: no spare of this kind, {len(served)} cells unserved")
            continue
        distance, (name, x, y) = max(((nearest(kind, x, y), (name, x, y)) for name, x, y in served),
                                     key=lambda item: item[0])
        text = (f"spare reach {level} {kind}: worst {distance:.3f} um, {name} ({components[name][0]}) at "
                f"({x:.3f}, {y:.3f}), limit {REACH_LIMIT:.0f} um over {len(served)} cells"
                + (f", {len(held)} of them outside the logic area" if held else ""))
        if kind in used_kinds:
            # the reach left after a change is reported, not held to the limit
            beyond = sum(1 for name, x, y in served if nearest(kind, x, y) > REACH_LIMIT)
            print(f"INFO {text}, with the unused spares only; {beyond} cells beyond the limit")
        else:
            verdict(distance <= REACH_LIMIT, text)

    # cells outside the logic area: logic held to the reach, the rest counted by kind
    kinds_placed = [kind for kind in PLAN if sites[kind]]
    reaches = []
    for name, x, y in sorted(held, key=lambda point: (point[1], point[2])):
        if kinds_placed:
            distance, kind = max((nearest(kind, x, y), kind) for kind in kinds_placed)
            reaches.append((name, x, y, distance, kind))
    beyond = [item for item in reaches if item[3] > REACH_LIMIT]
    verdict(bool(kinds_placed) and not beyond,
            f"spare reach {level} outside the logic area: {len(held)} cells other than buffers, taps and ties"
            + (f", limit {REACH_LIMIT:.0f} um, {len(beyond)} beyond it" if reaches else "")
            + "".join(f"; {name} ({components[name][0]}) at ({x:.3f}, {y:.3f}) {distance:.3f} um from a {kind}"
                      for name, x, y, distance, kind in sorted(reaches, key=lambda item: -item[3])[:4])
            + (f"; {len(reaches) - 4} more below" if len(reaches) > 4 else "")
            + ("" if kinds_placed else "; no spares"))
    for name, x, y, distance, kind in reaches:
        print(f"  held {cell_kind(components[name][0], macros[components[name][0]]['class'])} {name} "
              f"{components[name][0]} ({x:.3f}, {y:.3f}) {distance:.3f} um from the nearest {kind}")
    if counted:
        kinds = Counter(cell_kind(components[name][0], macros[components[name][0]]["class"]) for name, _, _ in counted)
        print(f"INFO spares {level}: {len(counted)} buffers, taps and ties outside the logic area, not held to the reach: "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        for name, x, y in sorted(counted, key=lambda point: (point[1], point[2])):
            master = components[name][0]
            print(f"  outside {cell_kind(master, macros[master]['class'])} {name} {master} ({x:.3f}, {y:.3f})")

    if failed:
        print(f"FAIL spares {level}: {failed} of {items} items failed")
        return 1
    print(f"PASS spares {level}: all {items} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
