#!/usr/bin/env python3
"""Copy a block's LEF abstract with its obstructions cut back to its outline.

The tile's abstract blocks each used layer a little beyond the outline, over
the pins on its north and south edges, so that no wire can reach them from
outside without touching the obstruction. Nothing of the tile's layout lies
there, and the copy keeps everything else as it is.
"""

import argparse
import re
import sys

RECT = re.compile(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.source).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstructions = re.search(r"^\s*OBS\b.*?^\s*END\b", text, re.M | re.S)
    if not size or not obstructions:
        sys.exit(f"clip_abstract.py: {args.source} has no SIZE or no OBS")
    width, height = float(size.group(1)), float(size.group(2))

    clipped = 0

    def clip(match):
        nonlocal clipped
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        if box != (x0, y0, x1, y1):
            clipped += 1
        return "RECT  {:g} {:g} {:g} {:g} ;".format(*box)

    block = RECT.sub(clip, obstructions.group(0))
    with open(args.out, "w") as out:
        out.write(text[: obstructions.start()] + block + text[obstructions.end():])
    print(f"clip_abstract.py: {clipped} obstructions cut back to {width:g} x {height:g} um")


if __name__ == "__main__":
    main()
