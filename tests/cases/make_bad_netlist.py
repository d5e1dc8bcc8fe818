#!/usr/bin/env python3
"""Copy a placed tile netlist with one AND2 cell turned into the OR2 cell of the same size and threshold.

The equivalence check must find the copy not equivalent to the RTL. The first AND2 instance by name is
swapped, so the same netlist always gives the same bad copy; the swapped instance is printed.
"""

import argparse
import re
import sys

CELL = re.compile(r"^(\s*)AND2(x\d+_ASAP7_75t_[A-Z]+)(\s+)(\S+)(\s+\()", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    matches = sorted(CELL.finditer(text), key=lambda match: match.group(4))
    if not matches:
        sys.exit(f"{args.netlist}: no AND2 cell to swap")
    target = matches[0]

    swapped = f"{target.group(1)}OR2{target.group(2)}{target.group(3)}{target.group(4)}{target.group(5)}"
    text = text[:target.start()] + swapped + text[target.end():]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{target.group(4)}: AND2{target.group(2)} -> OR2{target.group(2)}")


if __name__ == "__main__":
    main()
