#!/usr/bin/env python3
"""Check the channels between the tiles of a dpd_top layout: width, pin offsets and wire lengths."""

import argparse
import os
import re
import sys

from layout_files import read_def, read_lef_macros

TILE = "dpd_tile"
TILES = 16
PLANNED_CHANNEL = 3.888
MAX_CHANNEL = 10.0
LENGTH_MARGIN = 2.0

# (port on the west tile, port on the east tile, bits) of every net that crosses a channel
CROSSINGS = [("hist_out", "hist_in", 28), ("wrap_in", "wrap_out", 28), ("capt_in", "capt_out", 210),
             ("coef_out", "coef_in", 21), ("ctrl_out", "ctrl_in", 3), ("scan_out", "scan_in", 16),
             ("scan_en_out", "scan_en_in", 0)]


def bits(port, width):
    return [port] if width == 0 else [f"{port}[{bit}]" for bit in range(width)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    args = parser.parse_args()

    for path in (args.def_file, args.lef):
        if not os.path.isfile(path):
            print(f"FAIL channels: {path} is missing")
            return 1
    failed = 0

    def verdict(ok, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        failed += not ok

    layout = read_def(args.def_file)
    units = layout["units"]
    tile = read_lef_macros([args.lef]).get(TILE)
    if tile is None or tile["size"] is None:
        print(f"FAIL channels: no macro {TILE} with a size in {args.lef}")
        return 1
    width = tile["size"][0]

    # tiles in phase order, all R0 in one row
    places = {}
    for name, (master, x, y, orient, status) in layout["components"].items():
        match = re.fullmatch(r"tile\[(\d+)\]\.u_tile", name)
        if master == TILE and match:
            places[int(match.group(1))] = (name, x, y, orient)
    if sorted(places) != list(range(TILES)) or any(place[1] is None for place in places.values()):
        print(f"FAIL channels: placed tiles {sorted(places)}, expected tile[0] to tile[{TILES - 1}]")
        return 1
    row = [places[phase] for phase in range(TILES)]
    verdict(all(orient == "N" for _, _, _, orient in row) and len({y for _, _, y, _ in row}) == 1,
            f"tiles: {TILES} in one row, all R0")

    channels = [(row[p + 1][1] - row[p][1]) / units - width for p in range(TILES - 1)]
    verdict(all(0 < channel <= MAX_CHANNEL for channel in channels),
            f"channel width: {min(channels):.3f} to {max(channels):.3f} um (limit {MAX_CHANNEL} um)")
    other = [f"{row[p][0]} {channel:.3f} um" for p, channel in enumerate(channels) if abs(channel - PLANNED_CHANNEL) >= 0.0005]
    verdict(not other, f"channel width as planned, {PLANNED_CHANNEL} um" + (f": {len(other)} differ, first east of {other[0]}"
                                                                          if other else f": all {len(channels)}"))

    # pin centres in the tile's frame
    def centre(port, edge):
        shapes = tile["pins"].get(port, [])
        at_edge = [s for s in shapes if (s[1] <= 0.0005 if edge == "west" else s[3] >= width - 0.0005)]
        if not at_edge:
            return None
        return (at_edge[0][2] + at_edge[0][4]) / 2

    terminal = {}
    for net, (connections, length, wires) in layout["nets"].items():
        for inst, pin in connections:
            terminal[(inst, pin)] = net

    offsets, lengths = [], []
    misplaced, shared, unrouted, long_nets, absent = [], [], [], [], []
    for phase in range(TILES - 1):
        west_tile, east_tile = row[phase][0], row[phase + 1][0]
        channel = channels[phase]
        for west_port, east_port, count in CROSSINGS:
            for west_pin, east_pin in zip(bits(west_port, count), bits(east_port, count)):
                where = f"{west_tile}/{west_pin} to {east_tile}/{east_pin}"
                west_y, east_y = centre(west_pin, "east"), centre(east_pin, "west")
                net = terminal.get((west_tile, west_pin))
                if west_y is None or east_y is None or net is None:
                    absent.append(where)
                    continue
                offsets.append(abs(west_y - east_y))
                if abs(west_y - east_y) > 0.0005:
                    misplaced.append(f"{where} ({west_y:.3f} and {east_y:.3f} um)")
                connections, length, wires = layout["nets"][net]
                if sorted(connections) != sorted([(west_tile, west_pin), (east_tile, east_pin)]):
                    others = [f"{inst}/{pin}" for inst, pin in connections if (inst, pin) != (west_tile, west_pin)]
                    shared.append(f"{west_tile}/{west_pin} to {' '.join(others)}")
                    continue
                if wires == 0:
                    unrouted.append(net)
                    continue
                lengths.append((length / units, net))
                if abs(length / units - channel) > LENGTH_MARGIN:
                    long_nets.append(f"{net} {length / units:.3f} um")

    expected = (TILES - 1) * sum(max(count, 1) for _, _, count in CROSSINGS)
    verdict(not absent, f"crossing pins: {expected - len(absent)} of {expected} pairs found on the tiles and a net"
            + (f", first missing {absent[0]}" if absent else ""))
    verdict(not misplaced, f"pin offsets: {len(offsets)} pairs, largest difference {max(offsets, default=0):.3f} um"
            + (f", {len(misplaced)} apart, first {misplaced[0]}" if misplaced else ""))
    verdict(not shared, f"crossing nets join only their two pins: {len(offsets)} nets"
            + (f", {len(shared)} do not: {'; '.join(shared[:3])}" if shared else ""))
    verdict(not unrouted, "crossing nets routed" + (f": {len(unrouted)} have no wires, first {unrouted[0]}"
                                                   if unrouted else f": {len(lengths)} nets"))
    if lengths:
        shortest, longest = min(lengths), max(lengths)
        verdict(not long_nets, f"routed length within {LENGTH_MARGIN} um of the channel: {len(lengths)} nets, "
                f"{shortest[0]:.3f} to {longest[0]:.3f} um (longest {longest[1]})"
                + (f", {len(long_nets)} outside, first {long_nets[0]}" if long_nets else ""))
    else:
        verdict(False, "routed length within the channel: no routed crossing net to measure")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
