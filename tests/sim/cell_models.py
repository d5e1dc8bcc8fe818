#!/usr/bin/env python3
"""Write the kit's behavioural cell models for the L, R and SL thresholds into a build folder.

The kit ships its models for RVT only. Each copy renames the cells for its
threshold and is otherwise unchanged, and the platform's empty modules of the
tap, fill and decap cells are copied with them. The kit's files repeat their
user-defined primitives, which go into a file of their own, each once.
"""

import argparse
import glob
import os
import re

THRESHOLDS = ("L", "R", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("models", help="the kit's folder of RVT models")
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) != 5 or not os.path.isfile(os.path.join(args.models, "empty.v")):
        raise SystemExit(f"expected the five RVT model files and empty.v in {args.models}")
    sources.append(os.path.join(args.models, "empty.v"))
    written = [os.path.join(args.out, "primitives.v")]
    primitives = {}
    pattern = re.compile(r"^primitive (\w+).*?^endprimitive\s*$", re.M | re.S)
    for source in sources:
        text = open(source).read()
        for match in pattern.finditer(text):
            if primitives.setdefault(match.group(1), match.group(0)) != match.group(0):
                raise SystemExit(f"{source}: primitive {match.group(1)} differs from its first definition")
        text = pattern.sub("", text)
        for threshold in THRESHOLDS:
            name = os.path.basename(source).replace("_RVT_", f"_{threshold}VT_").replace("empty", f"empty_{threshold}")
            with open(os.path.join(args.out, name), "w") as handle:
                handle.write(re.sub(r"(_ASAP7_75t_)R\b", rf"\g<1>{threshold}", text))
            written.append(os.path.join(args.out, name))
    with open(written[0], "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")
    with open(os.path.join(args.out, "cells.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in written) + "\n")


if __name__ == "__main__":
    main()
