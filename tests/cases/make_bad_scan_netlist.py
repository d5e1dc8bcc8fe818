#!/usr/bin/env python3
"""Copy a tile netlist with three scan faults, for the scan trace and flush.

The first scan flop in the file gets its scan enable tied low, so that its chain
loses the shifted bits there; the thousandth gets its scan input tied low, which
cuts its chain. Spare flops are left out of that count. The first spare flop
loses its spare name, so that it stands as a scan flop on no chain.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    found = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.M | re.S))
    flops = [match for match in found if not re.fullmatch(r"spare_\d+_dff", match.group(1))]
    spares = [match for match in found if re.fullmatch(r"spare_\d+_dff", match.group(1))]
    if len(flops) < 1000:
        raise SystemExit(f"{source}: {len(flops)} scan flops, too few for the faults")
    edits = [(flops[0], "SE"), (flops[999], "SI")]
    for match, pin in sorted(edits, key=lambda edit: -edit[0].start()):
        body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", match.group(2))
        if count != 1:
            raise SystemExit(f"{source}: {match.group(1)} has no single .{pin}")
        text = text[:match.start(2)] + body + text[match.end(2):]
        print(f"{match.group(1)}: {pin} tied low")
    if not spares:
        raise SystemExit(f"{source}: no spare flop to rename")
    name = spares[0].group(1)
    text, count = re.subn(rf"(^\s*SDFH\w+\s+){name}(\s)", rf"\g<1>lost_{name}\2", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{source}: {name} found {count} times")
    print(f"{name}: renamed lost_{name}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
