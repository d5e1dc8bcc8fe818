#!/usr/bin/env python3
"""Compares the pins of the base laid out on another strip with the base's.
Every edge must keep the base's pin order, the tiles must stand in one row at
the strip's pitch, and every code pin must lie over its own tile's pin."""
import argparse
import sys
from decimal import Decimal

from derivative_pins import (CODE_BITS_PER_TILE, ORDER_HEADER, SHOWN, TILE_COUNT, InputError, capped, code_tile,
                             compare_order, decimal, direction, edge_order, height_list, heights, read_rows,
                             read_tiles, signal_edges)
from lef_pins import LefError, read_lef, sort_key, text

TOLERANCE = Decimal("0.001")
MIRRORED_IN_X = ("S", "FN")
ORIENTATIONS = ("N", "S", "FN", "FS")


def pin_centre(pin):
    return (min(shape[1] for shape in pin["shapes"]) + max(shape[3] for shape in pin["shapes"])) / 2


def tile_pin(tile, name, orientation):
    """Layers and x centre of a tile pin, from the origin of the placed tile."""
    pin = tile["pins"][name]
    centre = pin_centre(pin)
    if orientation in MIRRORED_IN_X:
        centre = tile["size"][0] - centre
    return sorted({shape[0] for shape in pin["shapes"]}), centre


def tile_bit(name):
    """The tile under a code pin of the top, the tile's bit and its pin of that bit."""
    index = code_tile(name)
    if index is None:
        return None, None, None
    port, bit = name.rstrip("]").split("[")
    own_bit = int(bit) % CODE_BITS_PER_TILE
    return index, own_bit, f"{port}[{own_bit}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--lef", required=True, help="the top's LEF on the other strip")
    parser.add_argument("--tiles", required=True, help="its tile origins")
    parser.add_argument("--tile-lef", required=True, help="the abstract of its tile")
    parser.add_argument("--pitch", required=True, type=Decimal, help="tile pitch in um")
    parser.add_argument("--order", help="its pin order, each row checked over its tile's pin")
    parser.add_argument("--name", default="strip pins", help="check name on the verdict lines")
    args = parser.parse_args()

    macros = []
    for path in (args.base_lef, args.lef, args.tile_lef):
        try:
            macros.append(read_lef(path))
        except LefError as error:
            print(f"FAIL {args.name}: {path}: {error}")
            return 1
    base, top, tile = macros
    try:
        tiles = read_tiles(args.tiles)
        base_edges, edges = signal_edges(base, args.base_lef), signal_edges(top, args.lef)
        rows = read_rows(args.order, ORDER_HEADER) if args.order else []
    except InputError as error:
        print(f"FAIL {args.name}: {error}")
        return 1
    failures = []
    passes = []
    notes = []

    # tiles: one row, west to east at the pitch
    tile_failures = len(failures)
    first_x, first_y, first_orientation = tiles[0]
    for index in sorted(tiles):
        x, y, orientation = tiles[index]
        if orientation not in ORIENTATIONS:
            failures.append(f"tile {index} is placed {orientation}, which turns it on its side")
        if y != first_y or orientation != first_orientation:
            failures.append(f"tile {index} at y {text(y)} {orientation}, tile 0 at y {text(first_y)} "
                            f"{first_orientation}")
        if index and abs(x - tiles[index - 1][0] - args.pitch) > TOLERANCE:
            failures.append(f"tile {index} at x {text(x)}, {text(x - tiles[index - 1][0])} um east of tile "
                            f"{index - 1}, not {text(args.pitch)} um")
    if len(failures) == tile_failures:
        passes.append(f"tiles: all {TILE_COUNT} in one row at y {text(first_y)} {first_orientation}, "
                      f"{text(args.pitch)} um apart from x {text(first_x)}")
    notes.append(f"SIZE {text(top['size'][0])} BY {text(top['size'][1])}, the base {text(base['size'][0])} BY "
                 f"{text(base['size'][1])}; tile {tile['name']} {text(tile['size'][0])} BY {text(tile['size'][1])}")

    # the same signal pins, on the same edges
    pin_failures = len(failures)
    for name in sorted(set(base_edges) - set(edges), key=sort_key):
        failures.append(f"pin {name} missing, the base has it on the {base_edges[name]} edge")
    for name in sorted(set(edges) - set(base_edges), key=sort_key):
        failures.append(f"extra pin {name} on the {edges[name]} edge, not in the base")
    for name in sorted(set(base_edges) & set(edges), key=sort_key):
        base_pin, pin = base["pins"][name], top["pins"][name]
        if (base_pin["direction"], base_pin["use"]) != (pin["direction"], pin["use"]):
            failures.append(f"pin {name} is {pin['direction']} {pin['use']}, the base's {base_pin['direction']} "
                            f"{base_pin['use']}")
        if base_edges[name] != edges[name]:
            failures.append(f"pin {name} on the {edges[name]} edge, the base's on the {base_edges[name]}")
    if len(failures) == pin_failures:
        passes.append(f"pins: the base's {len(base_edges)} signal pins, each on the base's edge")

    # order along every edge
    for edge in ("north", "south", "west", "east"):
        edge_failures = len(failures)
        base_order = edge_order(base, base_edges, edge)
        failures += compare_order(edge, base_order, edge_order(top, edges, edge))
        if len(failures) == edge_failures:
            passes.append(f"{edge}: {len(base_order)} pins in the base's order")
        if edge in ("west", "east"):
            moved = [name for name in base_order if name in top["pins"]
                     and heights(top["pins"][name]) != heights(base["pins"][name])]
            if moved:
                shown = ", ".join(f"{name} at {height_list(top['pins'][name])} "
                                  f"(the base {height_list(base['pins'][name])})" for name in moved[:SHOWN])
                more = f", and {len(moved) - SHOWN} more" if len(moved) > SHOWN else ""
                notes.append(f"{edge}: {len(base_order) - len(moved)} of {len(base_order)} pins at the base's y "
                             f"and layer; {shown}{more}")

    # code pins: each over its own tile's pin of the same bit
    misplaced = []
    code_pins = 0
    for name in sorted((name for name, edge in edges.items() if edge in ("north", "south")), key=sort_key):
        index, _, own = tile_bit(name)
        if index is None:
            misplaced.append(f"{edges[name]} pin {name} is no code pin of a tile")
            continue
        if own not in tile["pins"]:
            misplaced.append(f"pin {name}: tile {tile['name']} has no pin {own}")
            continue
        code_pins += 1
        tile_x, tile_orientation = tiles[index][0], tiles[index][2]
        layers, own_offset = tile_pin(tile, own, tile_orientation)
        pin = top["pins"][name]
        offset = pin_centre(pin) - tile_x
        pin_layers = sorted({shape[0] for shape in pin["shapes"]})
        if abs(offset - own_offset) > TOLERANCE:
            misplaced.append(f"pin {name} lies {text(offset)} um east of tile {index}, its {own} "
                             f"{text(own_offset)} um: {direction(offset - own_offset)} of its place")
        if pin_layers != layers:
            misplaced.append(f"pin {name} on {' '.join(pin_layers)}, its tile's {own} on {' '.join(layers)}")
    failures += capped(misplaced, "code pins off their tiles' pins")
    if not misplaced:
        passes.append(f"code pins: {code_pins}, each over its own tile's pin of the same bit within "
                      f"{text(TOLERANCE)} um and on its layer")

    # pin order rows: each over its tile's pin
    if args.order:
        order_failures = []
        named = set()
        for row in rows:
            port, bit, phase, code_bit, x, y, layer, edge = row
            name = f"{port}[{bit}]"
            index, own_bit, own = tile_bit(name)
            if index is None or name in named:
                order_failures.append(f"pin order {name} is no code pin of a tile or appears twice")
                continue
            named.add(name)
            if name not in top["pins"] or own not in tile["pins"]:
                order_failures.append(f"pin order {name}: no pin {name} in {args.lef} or {own} in {args.tile_lef}")
                continue
            layers, own_offset = tile_pin(tile, own, tiles[index][2])
            try:
                offset = decimal(args.order, x) - tiles[index][0]
            except InputError as error:
                order_failures.append(str(error))
                continue
            if (phase, code_bit) != (str(index), str(own_bit)) or edge != edges[name] \
                    or [layer] != layers or abs(offset - own_offset) > TOLERANCE:
                order_failures.append(f"pin order {name} has {','.join(row)}, {text(offset)} um east of tile "
                                      f"{index}; its {own} lies {text(own_offset)} um east on {' '.join(layers)}, "
                                      f"the pin on the {edges[name]} edge")
        for name in sorted(set(name for name in edges if code_tile(name) is not None) - named, key=sort_key):
            order_failures.append(f"pin order has no row for {name}")
        failures += capped(order_failures, "pin order rows off their tiles' pins")
        if not order_failures:
            passes.append(f"pin order: {len(rows)} rows, each over its own tile's pin of the same bit")

    for line in passes:
        print(f"PASS {args.name}: {line}")
    for line in notes:
        print(f"INFO {args.name}: {line}")
    for line in failures:
        print(f"FAIL {args.name}: {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
