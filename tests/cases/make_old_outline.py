#!/usr/bin/env python3
"""Write a copy of the placed top in the outline of the first layout: the die
820.368 x 133.38 um (6.15:1) and the tiles at a pitch of 46.224 um. A bad case
for the floorplan check's strip items."""

import re
import sys

OLD_DIE = (820368, 133380)
OLD_PITCH = 46224


def main(source, target):
    text = open(source).read()
    if "UNITS DISTANCE MICRONS 1000 ;" not in text:
        sys.exit("make_old_outline.py: expected 1000 database units a micron")
    text, count = re.subn(r"DIEAREA \( 0 0 \) \( \d+ \d+ \) ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % OLD_DIE, text)
    if count != 1:
        sys.exit("make_old_outline.py: no DIEAREA")
    tiles = re.findall(r"^\s*- (\S+) dpd_tile \+ FIXED \( (\d+) (\d+) \) N ;", text, re.M)
    if len(tiles) != 16:
        sys.exit(f"make_old_outline.py: {len(tiles)} tiles")
    first = min(int(x) for _, x, _ in tiles)
    for phase, (name, x, y) in enumerate(sorted(tiles, key=lambda t: int(t[1]))):
        old = f"- {name} dpd_tile + FIXED ( {x} {y} ) N ;"
        new = f"- {name} dpd_tile + FIXED ( {first + phase * OLD_PITCH} {y} ) N ;"
        text = text.replace(old, new)
    open(target, "w").write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
