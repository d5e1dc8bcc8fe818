#!/usr/bin/env python3
"""Writes the footprint and pins of a macro's LEF as a CSV digest, or compares
a LEF with a digest."""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

# pin and macro statements that do not change the footprint
PIN_IGNORED = ("ANTENNA", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY")
MACRO_IGNORED = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY",
                 "FIXEDMASK")
HEADER_IGNORED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
SHOWN_SHAPES = 3


class LefError(Exception):
    pass


def tokenize(source):
    tokens = []
    for line_number, line in enumerate(source.splitlines(), 1):
        line = re.sub(r'"[^"]*"', '""', line).split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            tokens.append((word, line_number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.line = 0

    def next(self):
        if self.position >= len(self.tokens):
            raise LefError(f"file ends early, after line {self.line}")
        word, self.line = self.tokens[self.position]
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.tokens)

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def fail(self, message):
        raise LefError(f"line {self.line}: {message}")


def number(reader, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        reader.fail(f"{word} is not a number")


def text(value):
    return format(value.normalize(), "f")


def sort_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_port(reader, shapes):
    layer = None
    while (word := reader.next()) != "END":
        words = reader.statement()
        if word == "LAYER":
            layer = words[0] if words else reader.fail("LAYER without a name")
        elif word == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if layer is None or len(words) != 4:
                reader.fail("RECT without a layer or with other than four coordinates")
            x1, y1, x2, y2 = (number(reader, word) for word in words)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in ("WIDTH", "CLASS"):
            continue
        else:
            reader.fail(f"{word} in a PORT, only LAYER and RECT shapes are read")


def read_end(reader, kind, name):
    if reader.next() != name:
        reader.fail(f"{kind} {name} ends with another name")


def read_pin(reader, name):
    pin = {"direction": "", "use": "", "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            read_end(reader, "PIN", name)
            return pin
        if word == "PORT":
            read_port(reader, pin["shapes"])
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)
        elif not word.startswith(PIN_IGNORED):
            reader.fail(f"{word} in PIN {name} is not read")


def read_macro(reader, name):
    macro = {"name": name, "size": None, "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            read_end(reader, "MACRO", name)
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            while reader.next() != "END":
                reader.statement()
        elif word == "DENSITY":
            while reader.next() != "END":
                reader.statement()
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail("SIZE is not of the form X BY Y")
            macro["size"] = (number(reader, words[0]), number(reader, words[2]))
        elif word in MACRO_IGNORED:
            reader.statement()
        else:
            reader.fail(f"{word} in MACRO {name} is not read")


def read_lef(path):
    try:
        with open(path) as lef:
            reader = Reader(tokenize(lef.read()))
    except OSError as error:
        raise LefError(f"cannot read: {error.strerror}")
    macros = []
    while not reader.done():
        word = reader.next()
        if word == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif word == "UNITS":
            while (word := reader.next()) != "END":
                reader.statement()
            if reader.next() != "UNITS":
                reader.fail("UNITS ends with another name")
        elif word == "PROPERTYDEFINITIONS":
            while (word := reader.next()) != "END":
                reader.statement()
            if reader.next() != "PROPERTYDEFINITIONS":
                reader.fail("PROPERTYDEFINITIONS ends with another name")
        elif word == "END":
            if reader.next() != "LIBRARY" or not reader.done():
                reader.fail("END LIBRARY is not the last statement")
        elif word in HEADER_IGNORED:
            reader.statement()
        else:
            reader.fail(f"{word} is not read, the file must hold one macro and no technology")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, expected exactly one")
    macro = macros[0]
    if macro["size"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"MACRO {macro['name']} has no pins")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise LefError(f"PIN {name} has no shapes")
        pin["shapes"].sort()
    return macro


def write_digest(macro, path, source):
    with open(path, "w") as out:
        out.write(f"# generated by scripts/lef_pins.py from {source}; do not edit\n")
        out.write("macro,size_x,size_y\n")
        out.write(f"{macro['name']},{text(macro['size'][0])},{text(macro['size'][1])}\n")
        out.write("pin,direction,use,layer,x1,y1,x2,y2\n")
        for name in sorted(macro["pins"], key=sort_key):
            pin = macro["pins"][name]
            for layer, *corners in pin["shapes"]:
                coordinates = ",".join(text(value) for value in corners)
                out.write(f"{name},{pin['direction']},{pin['use']},{layer},{coordinates}\n")


def read_digest(path):
    with open(path) as digest:
        lines = [line.rstrip("\n") for line in digest]
    if len(lines) < 4 or not lines[0].startswith("#") or lines[1] != "macro,size_x,size_y" \
            or lines[3] != "pin,direction,use,layer,x1,y1,x2,y2":
        raise LefError("not a digest of scripts/lef_pins.py")
    name, size_x, size_y = lines[2].split(",")
    macro = {"name": name, "size": (Decimal(size_x), Decimal(size_y)), "pins": {}}
    for line_number, line in enumerate(lines[4:], 5):
        fields = line.split(",")
        if len(fields) != 8:
            raise LefError(f"line {line_number} does not have 8 fields")
        pin = macro["pins"].setdefault(fields[0], {"direction": fields[1], "use": fields[2], "shapes": []})
        if (pin["direction"], pin["use"]) != (fields[1], fields[2]):
            raise LefError(f"line {line_number} gives pin {fields[0]} another direction or use")
        pin["shapes"].append((fields[3], *(Decimal(value) for value in fields[4:])))
    if not macro["pins"]:
        raise LefError("no pins")
    for pin in macro["pins"].values():
        pin["shapes"].sort()
    return macro


def shape_text(shapes):
    shown = "; ".join(f"{layer} {' '.join(text(value) for value in corners)}"
                      for layer, *corners in shapes[:SHOWN_SHAPES])
    if len(shapes) > SHOWN_SHAPES:
        shown += f"; and {len(shapes) - SHOWN_SHAPES} more"
    return shown or "none"


def compare(reference, macro):
    failures = []
    if macro["name"] != reference["name"]:
        failures.append(f"macro {macro['name']}, the digest has {reference['name']}")
    if macro["size"] != reference["size"]:
        failures.append("SIZE {} BY {}, the digest has {} BY {}".format(
            *(text(value) for value in macro["size"] + reference["size"])))

    # A missing and an extra pin with the same shapes are reported once, as a rename.
    missing = [name for name in reference["pins"] if name not in macro["pins"]]
    extra = [name for name in macro["pins"] if name not in reference["pins"]]
    for name in sorted(missing, key=sort_key):
        match = next((new for new in extra if macro["pins"][new] == reference["pins"][name]), None)
        if match:
            extra.remove(match)
            failures.append(f"pin {name} renamed to {match}, with the same direction and shapes")
        else:
            failures.append(f"pin {name} missing")
    for name in sorted(extra, key=sort_key):
        failures.append(f"extra pin {name}, not in the digest")

    for name in sorted(set(reference["pins"]) & set(macro["pins"]), key=sort_key):
        old, new = reference["pins"][name], macro["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                failures.append(f"pin {name} {field} {new[field] or 'none'}, the digest has {old[field] or 'none'}")
        old_layers = sorted({shape[0] for shape in old["shapes"]})
        new_layers = sorted({shape[0] for shape in new["shapes"]})
        if old_layers != new_layers:
            failures.append(f"pin {name} on {' '.join(new_layers)}, the digest has {' '.join(old_layers)}")
        elif old["shapes"] != new["shapes"]:
            gone = [shape for shape in old["shapes"] if shape not in new["shapes"]]
            added = [shape for shape in new["shapes"] if shape not in old["shapes"]]
            failures.append(f"pin {name} shapes changed ({len(new['shapes'])} in the LEF, {len(old['shapes'])} "
                            f"in the digest): the LEF has {shape_text(added)}, the digest has {shape_text(gone)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    digest = modes.add_parser("digest")
    digest.add_argument("lef")
    digest.add_argument("output")
    digest.add_argument("--source", help="how the first line names the LEF, its path by default")
    check = modes.add_parser("compare")
    check.add_argument("lef")
    check.add_argument("digest")
    check.add_argument("--name", default="pins", help="check name on the verdict lines")
    args = parser.parse_args()

    if args.mode == "digest":
        try:
            macro = read_lef(args.lef)
        except LefError as error:
            sys.exit(f"lef_pins: {args.lef}: {error}")
        write_digest(macro, args.output, args.source or args.lef)
        shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        print(f"lef_pins: wrote {len(macro['pins'])} pins with {shapes} shapes to {args.output}")
        return

    try:
        reference = read_digest(args.digest)
    except (OSError, ValueError, InvalidOperation, LefError) as error:
        print(f"FAIL {args.name}: digest {args.digest} unreadable: {getattr(error, 'strerror', None) or error}")
        sys.exit(1)
    try:
        macro = read_lef(args.lef)
    except LefError as error:
        print(f"FAIL {args.name}: {args.lef}: {error}")
        sys.exit(1)
    failures = compare(reference, macro)
    for failure in failures:
        print(f"FAIL {args.name}: {failure}")
    if failures:
        sys.exit(1)
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    print(f"PASS {args.name}: {macro['name']} SIZE {text(macro['size'][0])} BY {text(macro['size'][1])}, "
          f"{len(macro['pins'])} pins and {shapes} shapes as in {args.digest}")


if __name__ == "__main__":
    main()
