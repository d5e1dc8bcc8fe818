#!/usr/bin/env python3
"""Write a small tile abstract and a routed row of 16 tiles for scripts/check_channels.py.

The good row has every crossing net as a straight wire across a 3.888 um channel.
With --bad, four faults are planted: capt_in[5] sits one track above capt_out[5],
the coef_out[3] net of channel 7 takes a 6 um detour, a buffer sits on the
ctrl_out[1] net of channel 2, and the last tile stands 12 um off its neighbour.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_channels import CROSSINGS, bits  # noqa: E402

UNITS = 1000
WIDTH, HEIGHT = 42336, 116640
PITCH = 46224
TRACK = 96
PIN_DEPTH = 84


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # pins: each pair on its own M4 track, west and east at the same y
    heights = {}
    y = HEIGHT - 6000
    for west_port, east_port, count in CROSSINGS:
        for west_pin, east_pin in zip(bits(west_port, count), bits(east_port, count)):
            heights[west_pin] = heights[east_pin] = y
            y -= TRACK
    west_edge_heights = dict(heights)
    if args.bad:
        west_edge_heights["capt_out[5]"] = heights["capt_out[5]"] + TRACK

    lef = [f"MACRO dpd_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {WIDTH / UNITS} BY {HEIGHT / UNITS} ;"]
    for west_port, east_port, count in CROSSINGS:
        for east_side_pin, west_side_pin in zip(bits(west_port, count), bits(east_port, count)):
            for pin, x0, y0 in ((east_side_pin, WIDTH - PIN_DEPTH, heights[east_side_pin]),
                                (west_side_pin, 0, west_edge_heights[west_side_pin])):
                lef.append(f"  PIN {pin}\n    DIRECTION INOUT ;\n    PORT\n      LAYER M4 ;\n"
                           f"        RECT {x0 / UNITS:.3f} {(y0 - 12) / UNITS:.3f} {(x0 + PIN_DEPTH) / UNITS:.3f}"
                           f" {(y0 + 12) / UNITS:.3f} ;\n    END\n  END {pin}")
    lef.append("END dpd_tile\n")
    with open(os.path.join(args.out, "dpd_tile.lef"), "w") as handle:
        handle.write("\n".join(lef))

    xs = [65000 + phase * PITCH for phase in range(16)]
    if args.bad:
        xs[15] += 12000 - (PITCH - WIDTH)
    components = [f"- {escape(f'tile[{p}].u_tile')} dpd_tile + FIXED ( {x} 4320 ) N ;" for p, x in enumerate(xs)]
    nets = []
    for phase in range(15):
        west_tile, east_tile = f"tile[{phase}].u_tile", f"tile[{phase + 1}].u_tile"
        start, end = xs[phase] + WIDTH - PIN_DEPTH // 2, xs[phase + 1] + PIN_DEPTH // 2
        for west_port, east_port, count in CROSSINGS:
            for west_pin, east_pin in zip(bits(west_port, count), bits(east_port, count)):
                name = f"hop_{phase}_{west_pin}"
                y = 4320 + heights[west_pin]
                pins = f"( {escape(west_tile)} {west_pin} ) ( {escape(east_tile)} {east_pin} )"
                route = f"+ ROUTED M4 ( {start} {y} ) ( {end} * )"
                if args.bad and phase == 7 and west_pin == "coef_out[3]":
                    route = (f"+ ROUTED M4 ( {start} {y} ) ( {start + 500} * ) V3 ( * {y + 3000} )"
                             f" ( {start + 1000} * ) ( * {y} ) V3 ( {end} * )")
                if args.bad and phase == 2 and west_pin == "ctrl_out[1]":
                    pins += " ( spare_buffer A )"
                nets.append(f"- {escape(name)} {pins} {route} ;")
    with open(os.path.join(args.out, "dpd_top.def"), "w") as handle:
        handle.write(f"VERSION 5.8 ;\nDESIGN dpd_top ;\nUNITS DISTANCE MICRONS {UNITS} ;\n"
                     f"DIEAREA ( 0 0 ) ( {xs[15] + WIDTH + 5000} 129060 ) ;\n"
                     f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
                     f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
