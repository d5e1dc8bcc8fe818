#!/usr/bin/env python3
"""Copy a GDS stream with the first point of its first boundary, path or box moved one database unit east."""

import struct
import sys


def main(source, target):
    data = bytearray(open(source, "rb").read())
    index = 0
    while index + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4:
            break
        if kind == 0x1003 and length >= 12:  # XY
            x = struct.unpack(">i", data[index + 4:index + 8])[0]
            data[index + 4:index + 8] = struct.pack(">i", x + 1)
            open(target, "wb").write(data)
            print(f"moved the point at byte {index + 4} from x {x} to {x + 1}")
            return 0
        index += length
    print(f"no XY record in {source}")
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
