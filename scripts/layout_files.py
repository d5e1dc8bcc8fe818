"""Readers of the few DEF and LEF sections that the layout checks need."""

import gzip
import re

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def unescape(name):
    return name.replace("\\", "")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def statements(body):
    """Each '- NAME ... ;' statement of a section as a token list."""
    for chunk in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        tokens = chunk.split()
        if not tokens or tokens[-1] != ";":
            raise ValueError(f"unterminated statement {' '.join(tokens[:3])}")
        yield tokens[:-1]


def read_def(path, nets=True):
    """Units, die box, components {name: (master, x, y, orient, status)} and,
    if asked, nets {name: (connections, routed length in DEF units, wire count)}."""
    text = read_text(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    components = {}
    for tokens in statements(section(text, "COMPONENTS")):
        name, master = unescape(tokens[0]), tokens[1]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5], token)
                break
        components[name] = (master,) + (place if place else (None, None, None, "UNPLACED"))
    result = {"units": units, "die": die, "components": components}
    if nets:
        result["nets"] = {unescape(tokens[0]): read_net(tokens[1:]) for tokens in statements(section(text, "NETS"))}
    return result


def read_net(tokens):
    connections = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        connections.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
        index += 4
    length = 0
    wires = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_STARTS:
            previous = None
            index += 2
            wires += 1
            continue
        if token == "RECT":
            index += 6
            continue
        if token == "VIRTUAL":
            previous = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 5
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
            continue
        index += 1
    return connections, length, wires


def read_lef_macros(paths):
    """{macro: {"size": (w, h), "class": str, "pins": {pin: [(layer, x0, y0, x1, y1)]}}} in microns."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                shapes = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer,) + tuple(float(v) for v in words[1:5]))
                pins[pin.group(1)] = shapes
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": kind.group(1).strip() if kind else "",
                "pins": pins,
            }
    return macros
