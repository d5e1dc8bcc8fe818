#!/usr/bin/env python3
"""Copy a final DEF with one whole spare group taken out: its cells and its two tie nets."""

import argparse
import re
import sys


def drop(text, name, keep):
    """The DEF text with the statements of section name that keep() refuses taken out, and their count."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"make_bad_spares: no {name} section")
    parts = re.split(r"(?m)^(?=\s*- )", match.group(2))
    kept = [part for part in parts if not part.strip() or keep(part.split()[1])]
    removed = len(parts) - len(kept)
    body = f"{name} {int(match.group(1)) - removed} ;\n" + "".join(kept)
    return text[:match.start()] + body + text[match.start(2) + len(match.group(2)):], removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a final DEF with spare groups")
    parser.add_argument("output")
    parser.add_argument("--group", default="07", help="the group index, two digits")
    args = parser.parse_args()

    text = open(args.layout).read()
    prefix = f"spare_{args.group}_"
    text, cells = drop(text, "COMPONENTS", lambda name: not name.startswith(prefix))
    text, nets = drop(text, "NETS", lambda name: name not in (prefix + "low", prefix + "high"))
    if cells == 0 or nets != 2:
        sys.exit(f"make_bad_spares: group {args.group} has {cells} cells and {nets} tie nets in {args.layout}")
    open(args.output, "w").write(text)
    print(f"make_bad_spares: group {args.group} taken out, {cells} cells and {nets} tie nets")


if __name__ == "__main__":
    main()
