#!/usr/bin/env python3
"""Copy the synthesized top and tile netlists with one unknown source each, for the reset check.

In the top, an input of the cell that drives ahb_hreadyout is made unknown. In
the tile, the data input of one active coefficient register is left open, so
that it takes an unknown value at every load, and the tie of scan_out[5] is
cut, which the last tile passes to the top's scan output.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)


def edit(text, wanted, pin, value, what):
    for match in INSTANCE.finditer(text):
        if not wanted(match):
            continue
        body, count = re.subn(rf"\.({pin})\([^()]*\)", rf".\1({value})", match.group(2), count=1)
        if count == 1:
            print(what)
            return text[:match.start(2)] + body + text[match.end(2):]
    raise SystemExit(f"not found: {what}")


def main():
    top_in, tile_in, top_out, tile_out = sys.argv[1:5]
    top = edit(open(top_in).read(), lambda m: re.search(r"\.Y\(\s*ahb_hreadyout\s*\)", m.group(2)), r"A\w*", "1'bx",
               "top: first input of the driver of ahb_hreadyout made unknown")
    tile = edit(open(tile_in).read(), lambda m: m.group(1).startswith("\\u_coefficients.active_q[2][3]"), "D", "",
                "tile: D of u_coefficients.active_q[2][3] left open")
    tile = edit(tile, lambda m: re.search(r"\.\w+\(\s*scan_out\[5\]\s*\)", m.group(2)), r"\w+", "",
                "tile: tie of scan_out[5] cut")
    open(top_out, "w").write(top)
    open(tile_out, "w").write(tile)


if __name__ == "__main__":
    main()
