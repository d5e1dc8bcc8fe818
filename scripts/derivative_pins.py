#!/usr/bin/env python3
"""Compares the pins of a derivative top with the base's. The code pins must
keep their order and their offsets from their tiles, and the west and east
pins their order."""
import argparse
import collections
import csv
import re
import sys
from decimal import Decimal, InvalidOperation

from lef_pins import LefError, read_lef, sort_key, text

CODE_PIN = re.compile(r"(code_in|code_out)\[(\d+)\]")
CODE_BITS_PER_TILE = 14
TILE_COUNT = 16
TILES_HEADER = ["tile", "instance", "x_um", "y_um", "orientation"]
ORDER_HEADER = ["port", "bit", "phase", "code_bit", "x_um", "y_um", "layer", "edge"]
SHOWN = 5
SHOWN_FAILURES = 10


class InputError(Exception):
    pass


def read_rows(path, header):
    try:
        with open(path) as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"{path}: cannot read: {error.strerror}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != header:
        raise InputError(f"{path}: the header is not {','.join(header)}")
    for line_number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise InputError(f"{path}: row {line_number} has {len(row)} fields, expected {len(header)}")
    return rows[1:]


def decimal(path, value):
    try:
        return Decimal(value)
    except InvalidOperation:
        raise InputError(f"{path}: {value} is not a number")


def read_tiles(path):
    tiles = {}
    for index, instance, x, y, orientation in read_rows(path, TILES_HEADER):
        if not index.isdigit() or int(index) in tiles:
            raise InputError(f"{path}: tile {index} is no index or appears twice")
        tiles[int(index)] = (decimal(path, x), decimal(path, y), orientation)
    if sorted(tiles) != list(range(TILE_COUNT)):
        raise InputError(f"{path}: tiles {sorted(tiles)}, expected 0 to {TILE_COUNT - 1}")
    return tiles


def code_tile(name):
    match = CODE_PIN.fullmatch(name)
    if match and int(match.group(2)) < CODE_BITS_PER_TILE * TILE_COUNT:
        return int(match.group(2)) // CODE_BITS_PER_TILE
    return None


def signal_edges(macro, path):
    """Each signal pin by the edge that its shapes touch."""
    width, height = macro["size"]
    edges = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        touched = set()
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            touched |= {edge for edge, on in (("west", x1 == 0), ("east", x2 == width),
                                               ("south", y1 == 0), ("north", y2 == height)) if on}
        if len(touched) != 1:
            touches = " and ".join(sorted(touched)) or "no edge"
            raise InputError(f"{path}: pin {name} touches {touches}, expected one edge")
        edges[name] = touched.pop()
    return edges


def edge_order(macro, edges, edge):
    """Pin names along an edge, from the west or from the north."""
    names = [name for name, on in edges.items() if on == edge]
    if edge in ("north", "south"):
        return sorted(names, key=lambda name: (min(shape[1] for shape in macro["pins"][name]["shapes"]), name))
    return sorted(names, key=lambda name: (-max(shape[4] for shape in macro["pins"][name]["shapes"]), name))


def capped(lines, what):
    if len(lines) <= SHOWN_FAILURES:
        return lines
    return lines[:SHOWN_FAILURES] + [f"and {len(lines) - SHOWN_FAILURES} more {what}"]


def compare_order(edge, base_order, order):
    start = "west" if edge in ("north", "south") else "north"
    base_place = {name: place for place, name in enumerate(base_order, 1)}
    moved = [f"{edge} pin {name} is number {place} from the {start}, the base's {base_place[name]}"
             for place, name in enumerate(order, 1) if base_place.get(name, place) != place]
    return capped(moved, f"{edge} pins out of the base's order")


def direction(distance):
    if distance == 0:
        return "0 um"
    return f"{text(abs(distance))} um {'east' if distance > 0 else 'west'}"


def shape_list(shapes):
    return "; ".join(f"{layer} {' '.join(text(value) for value in corners)}" for layer, *corners in shapes)


def heights(pin):
    return sorted((layer, y1, y2) for layer, x1, y1, x2, y2 in pin["shapes"])


def height_list(pin):
    return "; ".join(f"{layer} y {text(y1)} to {text(y2)}" for layer, y1, y2 in heights(pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--base-tiles", required=True)
    parser.add_argument("--lef", required=True, help="the derivative's LEF")
    parser.add_argument("--tiles", required=True, help="the derivative's tile origins")
    parser.add_argument("--base-order", help="the base's pin order, compared with --order")
    parser.add_argument("--order", help="the derivative's pin order")
    parser.add_argument("--name", default="derivative pins", help="check name on the verdict lines")
    args = parser.parse_args()
    if bool(args.base_order) != bool(args.order):
        parser.error("--base-order and --order go together")

    macros = []
    for path in (args.base_lef, args.lef):
        try:
            macros.append(read_lef(path))
        except LefError as error:
            print(f"FAIL {args.name}: {path}: {error}")
            return 1
    base, derivative = macros
    try:
        base_tiles, tiles = read_tiles(args.base_tiles), read_tiles(args.tiles)
        base_edges, edges = signal_edges(base, args.base_lef), signal_edges(derivative, args.lef)
        if args.order:
            base_rows, rows = read_rows(args.base_order, ORDER_HEADER), read_rows(args.order, ORDER_HEADER)
    except InputError as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    failures = []
    passes = []
    notes = []

    # tiles: the growth is the shift that most tiles share
    shifts = {index: tiles[index][0] - base_tiles[index][0] for index in tiles}
    growth = collections.Counter(shifts.values()).most_common(1)[0][0]
    for index in sorted(tiles):
        (base_x, base_y, base_orientation), (x, y, orientation) = base_tiles[index], tiles[index]
        if shifts[index] != growth or y != base_y or orientation != base_orientation:
            failures.append(f"tile {index} at {text(x)} {text(y)} {orientation}, {direction(shifts[index])} of the "
                            f"base's {text(base_x)} {text(base_y)} {base_orientation}, where the other tiles moved "
                            f"{direction(growth)}")
    if not failures:
        passes.append(f"tiles: all {TILE_COUNT} {direction(growth)} of the base's, at its y and orientation")
    width_growth = derivative["size"][0] - base["size"][0]
    notes.append(f"SIZE {text(derivative['size'][0])} BY {text(derivative['size'][1])}, the base "
                 f"{text(base['size'][0])} BY {text(base['size'][1])}: {text(width_growth)} um wider, "
                 f"the tiles {direction(growth)}")

    # the same signal pins, on the same edges
    for name in sorted(set(base_edges) - set(edges)):
        failures.append(f"pin {name} missing, the base has it on the {base_edges[name]} edge")
    for name in sorted(set(edges) - set(base_edges)):
        failures.append(f"extra pin {name} on the {edges[name]} edge, not in the base")
    for name in sorted(set(base_edges) & set(edges)):
        base_pin, pin = base["pins"][name], derivative["pins"][name]
        if (base_pin["direction"], base_pin["use"]) != (pin["direction"], pin["use"]):
            failures.append(f"pin {name} is {pin['direction']} {pin['use']}, the base's {base_pin['direction']} "
                            f"{base_pin['use']}")
        if base_edges[name] != edges[name]:
            failures.append(f"pin {name} on the {edges[name]} edge, the base's on the {base_edges[name]}")

    # code pins: each keeps its offset from its tile, so moves with it
    code_failures = len(failures)
    code_pins = 0
    for edge in ("north", "south"):
        base_order = edge_order(base, base_edges, edge)
        failures += compare_order(edge, base_order, edge_order(derivative, edges, edge))
        misplaced = []
        for name in base_order:
            index = code_tile(name)
            if index is None:
                failures.append(f"{edge} pin {name} is no code pin of a tile")
                continue
            if name not in derivative["pins"]:
                continue
            code_pins += 1
            shift = tiles[index][0] - base_tiles[index][0]
            expected = sorted((layer, x1 + shift, y1, x2 + shift, y2)
                              for layer, x1, y1, x2, y2 in base["pins"][name]["shapes"])
            found = derivative["pins"][name]["shapes"]
            if found == expected:
                continue
            offset = min(shape[1] for shape in found) - tiles[index][0]
            base_offset = min(shape[1] for shape in expected) - tiles[index][0]
            if offset != base_offset:
                misplaced.append(f"pin {name} lies {text(offset)} um east of tile {index}, the base's "
                                 f"{text(base_offset)} um: {direction(offset - base_offset)} of its place")
            else:
                misplaced.append(f"pin {name} has {shape_list(found)}, the base's shapes moved with tile {index} "
                                 f"are {shape_list(expected)}")
        failures += capped(misplaced, f"{edge} pins off their places")
    if len(failures) == code_failures:
        passes.append(f"north and south: {code_pins} code pins in the base's order, each at the base's offset "
                      f"from its tile")

    # west and east pins: the order must hold, the places are reported
    for edge in ("west", "east"):
        side_failures = len(failures)
        base_order = edge_order(base, base_edges, edge)
        failures += compare_order(edge, base_order, edge_order(derivative, edges, edge))
        if len(failures) == side_failures:
            passes.append(f"{edge}: {len(base_order)} pins in the base's order")
        moved = [name for name in base_order if name in derivative["pins"]
                 and heights(derivative["pins"][name]) != heights(base["pins"][name])]
        if not moved:
            notes.append(f"{edge}: all {len(base_order)} pins at the base's y and layer")
        else:
            shown = ", ".join(f"{name} at {height_list(derivative['pins'][name])} "
                              f"(the base {height_list(base['pins'][name])})" for name in moved[:SHOWN])
            more = f", and {len(moved) - SHOWN} more" if len(moved) > SHOWN else ""
            notes.append(f"{edge}: {len(base_order) - len(moved)} of {len(base_order)} pins at the base's y and "
                         f"layer; {shown}{more}")

    # pin order files: each row at the base's offset from its tile
    if args.order:
        order_failures = []
        base_by_pin = {(row[0], row[1]): row for row in base_rows}
        by_pin = {(row[0], row[1]): row for row in rows}
        for key in sorted(set(base_by_pin) ^ set(by_pin)):
            source = args.order if key in by_pin else args.base_order
            order_failures.append(f"pin order {key[0]}[{key[1]}] only in {source}")
        for key in sorted(set(base_by_pin) & set(by_pin), key=lambda key: sort_key(f"{key[0]}[{key[1]}]")):
            base_row, row = base_by_pin[key], by_pin[key]
            index = code_tile(f"{key[0]}[{key[1]}]")
            if index is None:
                order_failures.append(f"pin order {key[0]}[{key[1]}] is no code pin of a tile")
                continue
            try:
                offset = decimal(args.order, row[4]) - tiles[index][0]
                base_offset = decimal(args.base_order, base_row[4]) - base_tiles[index][0]
            except InputError as error:
                order_failures.append(str(error))
                continue
            if offset != base_offset or row[:4] + row[5:] != base_row[:4] + base_row[5:]:
                order_failures.append(f"pin order {key[0]}[{key[1]}] has {','.join(row)}, {text(offset)} um east "
                                      f"of tile {index}; the base has {','.join(base_row)}, "
                                      f"{text(base_offset)} um east")
        failures += capped(order_failures, "pin order rows off their places")
        if not order_failures:
            passes.append(f"pin order: {len(rows)} rows as the base's, each x at the base's offset from its tile")

    for line in passes:
        print(f"PASS {args.name}: {line}")
    for line in notes:
        print(f"INFO {args.name}: {line}")
    for line in failures:
        print(f"FAIL {args.name}: {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
