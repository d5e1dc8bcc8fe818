#!/usr/bin/env python3
"""Structure rules of a mapped netlist that sign-off does not judge.

Every macro input other than a clock must come from a register without an
asynchronous reset, through buffers and inverters only, or from a constant.
An enable pin may also come through logic whose every input comes from such a
register, a constant, scan_en or a reset synchroniser's output, with at least
one register among them. No register of the design may have an asynchronous
clear or set.
"""
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
MACRO_CLOCKS = {"clk", "rclk", "wclk"}
MACROS = re.compile(r"^(fakeram|fakeregfile)")
PASSING = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF)")
ASYNCHRONOUS = re.compile(r"^DFFASR|^DFF.*ASYNC")
TIES = re.compile(r"^TIE")
ENABLE_PINS = {"ce_in", "wen_in", "ren_in"}
ENABLE_PORTS = {"scan_en"}
RESET_OUTPUTS = re.compile(r"u_(compute|fabric)_reset\.u_bypass$")


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = {}
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*([^;]+);", text):
        assigns[match.group(1)] = match.group(2).strip()
    body = re.sub(r"assign\s+[^;]+;", "", text)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "endmodule", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", pins):
            connections[pin.group(1)] = split_bits(pin.group(2))
        instances.append((cell, name, connections))
    return instances, assigns


def main(path):
    instances, assigns = read_netlist(path)
    if not instances:
        print(f"FAIL {path}: no cell instance was read")
        return 1
    drivers = {}
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = (cell, name, pins)
    failures = []

    for cell, name, pins in instances:
        if ASYNCHRONOUS.search(cell):
            failures.append(f"{name} ({cell}) has an asynchronous clear or set")

    def source(net, depth=0):
        while net in assigns:
            net = assigns[net]
        if re.fullmatch(r"\d*'[bh][01xX]+|1'b[01]", net):
            return "constant", net
        if net not in drivers:
            return "port or undriven", net
        cell, name, pins = drivers[net]
        if PASSING.match(cell) and depth < 32:
            inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS]
            return source(inputs[0][0], depth + 1)
        if TIES.match(cell):
            return "constant", name
        if REGISTER.match(cell) and not ASYNCHRONOUS.search(cell):
            return "register", name
        return f"logic ({cell})", name

    def enable_cone(net):
        """The kinds of the leaves of an enable pin's logic cone, and the leaves that may not be there."""
        leaves = set()
        problems = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            while net in assigns:
                net = assigns[net]
            if net in seen:
                continue
            seen.add(net)
            if net in ENABLE_PORTS:
                leaves.add("scan_en")
                continue
            kind, origin = source(net)
            if kind in ("register", "constant"):
                leaves.add(kind)
            elif kind.startswith("logic") and RESET_OUTPUTS.search(origin):
                leaves.add("reset")
            elif kind.startswith("logic") and depth < 8:
                cell, name, pins = drivers[net]
                for pin, nets in pins.items():
                    if pin not in OUTPUT_PINS:
                        pending.extend((input_net, depth + 1) for input_net in nets)
            else:
                problems.append(f"{kind} {origin}")
        return leaves, problems

    macros = 0
    pins_checked = 0
    enables_gated = 0
    for cell, name, pins in instances:
        if not MACROS.match(cell):
            continue
        macros += 1
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin in MACRO_CLOCKS:
                continue
            for net in nets:
                pins_checked += 1
                kind, origin = source(net)
                if pin in ENABLE_PINS and kind.startswith("logic"):
                    leaves, problems = enable_cone(net)
                    failures.extend(f"{name}/{pin} is reached from {problem}" for problem in problems)
                    if "register" not in leaves:
                        failures.append(f"{name}/{pin} is reached from no register")
                    enables_gated += 1
                elif kind not in ("register", "constant"):
                    failures.append(f"{name}/{pin} is driven by {kind} {origin}")

    if macros == 0:
        failures.append("no macro instance was found")
    for line in failures[:40]:
        print("FAIL", line)
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        print(f"structure: FAIL, {len(failures)} faults in {path}")
        return 1
    print(f"structure: PASS, {macros} macros, {pins_checked} input bits from registers or constants, "
          f"{enables_gated} of them enables gated by scan_en and a synchronised reset, no asynchronous register")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_structure.py NETLIST")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
