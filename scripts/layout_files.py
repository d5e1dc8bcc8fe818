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
    """{macro: {"size": (w, h), "origin": (x, y), "class": str, "pins": {pin: [(layer, x0, y0, x1, y1)]}}} in microns."""
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+)", body, re.M)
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
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "class": kind.group(1).strip() if kind else "",
                "pins": pins,
            }
    return macros


def read_vias(lef_paths, text):
    """{via: [routing layers]} of the LEF files' vias and a DEF's own VIAS."""
    types = {}
    lef_vias = {}
    for path in lef_paths:
        lef = read_text(path)
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", lef, re.M | re.S):
            kind = re.search(r"^\s*TYPE (\w+)", match.group(2), re.M)
            if kind:
                types[match.group(1)] = kind.group(1)
        for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", lef, re.M | re.S):
            lef_vias[match.group(1)] = re.findall(r"^\s*LAYER (\S+)", match.group(2), re.M)
    vias = {name: [layer for layer in layers if types.get(layer) == "ROUTING"] for name, layers in lef_vias.items()}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for tokens in statements(section(text, "VIAS")):
            layers = []
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers += [tokens[index + 1], tokens[index + 3]]
                elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                    layers.append(tokens[index + 1])
            vias[tokens[0]] = [layer for layer in dict.fromkeys(layers) if types.get(layer) == "ROUTING"]
    return vias


ORIENTS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def placed_pin(macro, pin, x, y, orient, units):
    """A cell pin's shapes [(layer, x0, y0, x1, y1)] in DEF units, for the
    instance placed at (x, y) in DEF units with its orientation."""
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    turn = ORIENTS[orient]
    shapes = []
    for layer, x0, y0, x1, y1 in macro["pins"].get(pin, []):
        corners = [turn(px + origin_x, py + origin_y, width, height) for px, py in ((x0, y0), (x1, y1))]
        xs = sorted(x + round(cx * units) for cx, _ in corners)
        ys = sorted(y + round(cy * units) for _, cy in corners)
        shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return shapes


ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def route_shapes(tokens, vias):
    """The routed wiring in a net statement's tokens, one list of (layer, x0, y0,
    x1, y1) boxes in DEF units an element: a wire as its centre line, a via as
    its origin on each of its routing layers, a patch as its rectangle. A virtual
    jump carries no metal and gives no element."""
    elements = []
    index = 0
    layer = previous = None
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = tokens[index + 1] in ROUTE_KINDS
            if routing:
                layer, previous = tokens[index + 2], None
                index += 3
            else:
                index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer, previous = tokens[index + 1], None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            if previous is None and "*" in (x, y):
                raise ValueError(f"route starts at ( {x} {y} )")
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None:
                elements.append([(layer, min(previous[0], point[0]), min(previous[1], point[1]),
                                  max(previous[0], point[0]), max(previous[1], point[1]))])
            previous = point
            index = end + 1
        elif token == "VIRTUAL":
            previous = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 5
        elif token == "RECT":
            if previous is None:
                raise ValueError("a patch with no point before it")
            x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:index + 6])
            elements.append([(layer, previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1)])
            index += 7
        elif token in vias:
            if previous is None:
                raise ValueError(f"via {token} with no point before it")
            elements.append([(via_layer, previous[0], previous[1], previous[0], previous[1])
                              for via_layer in vias[token]])
            others = [via_layer for via_layer in vias[token] if via_layer != layer]
            layer = others[0] if len(others) == 1 else layer
            index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS else 1
        else:
            raise ValueError(f"unknown word {token} in a route")
    return elements
