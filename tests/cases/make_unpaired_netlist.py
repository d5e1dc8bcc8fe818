#!/usr/bin/env python3
"""Copy a placed tile netlist with two flip-flops added that have no RTL partner and are not spares.

The first is a copy of the first functional flip-flop by name, on the same clock, data and scan nets,
with QN left open. The second is a scan flip-flop named as the spare of the group after the last one,
tied low like the spares. The equivalence check must name both as unpaired points that are not listed
spares. Their names, as the check prints them, go to stdout and to the names file, one a line.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (SDFHx\d+_ASAP7_75t_[A-Z]+) (\\\S+ |\S+) \((.*?)\);\n", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SPARE = re.compile(r"spare_(\d\d)_dff")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("names")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    flops = INSTANCE.findall(text)
    groups = [int(match.group(1)) for cell, name, pins in flops if (match := SPARE.fullmatch(plain(name)))]
    functional = sorted((plain(name), cell, dict(PIN.findall(pins))) for cell, name, pins in flops
                        if not SPARE.fullmatch(plain(name)))
    if not functional or not groups:
        sys.exit(f"{args.netlist}: {len(functional)} functional and {len(groups)} spare scan flip-flops found")

    # copy of a functional flop
    name, cell, pins = functional[0]
    missing = {"CLK", "D", "SE", "SI"} - pins.keys()
    if missing:
        sys.exit(f"{args.netlist}: {name} has no {', '.join(sorted(missing))}")
    copy = f"{name}_copy"
    added = [f" {cell} \\{copy}  (" + ",\n    ".join(f".{pin}({pins[pin]})" for pin in ("CLK", "D", "SE", "SI")) + ");\n"]

    # spare name past the last group
    last = max(groups)
    stray = f"spare_{last + 1:02d}_dff"
    tie = f"spare_{last:02d}_low"
    added.append(f" SDFHx1_ASAP7_75t_L {stray} (" + ",\n    ".join(f".{pin}({tie})" for pin in ("CLK", "D", "SE", "SI")) + ");\n")

    end = text.rindex("endmodule")
    with open(args.out, "w") as out:
        out.write(text[:end] + "".join(added) + text[end:])
    with open(args.names, "w") as out:
        out.write(f"{copy}\n{stray}\n")
    print(f"{copy}: copy of {name} with QN open")
    print(f"{stray}: scan flip-flop tied to {tie}, past the last spare group")


if __name__ == "__main__":
    main()
