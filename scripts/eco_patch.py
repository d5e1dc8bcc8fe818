#!/usr/bin/env python3
"""Work out a functional ECO from two synthesized netlists of one design.

Every endpoint (a register's D, a clock gate's enable, a macro's input pin, an
output port) is compared between the netlist that the routed layout was built
from and the netlist of the changed RTL, as a function of the registers,
macros and input ports that both share by name. An endpoint whose function
differs, or that only the new netlist has, is changed. The patch lists the new
netlist's gates that drive the changed endpoints back to those shared
sources, the new registers, and where each changed endpoint is to be joined,
as JSON for the layout's patch stage.

Cones are compared by structure first, then by 1,024 random vectors, and the
rest are proved with an SMT solver. An undecided proof stops the script.
"""

import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

VECTORS = 1024
SEED = 20261224


# liberty: pin directions and output functions of the cells in use

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cells[name] = read_cell(body)
    missing = wanted - set(cells)
    if missing:
        sys.exit(f"eco_patch: no liberty cell for {sorted(missing)}")
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    sys.exit("eco_patch: unbalanced liberty group")


def read_cell(body):
    cell = {"inputs": set(), "outputs": {}, "sequential": False, "gate": False, "widths": {}}
    if re.search(r"\bff\s*\(|\blatch\s*\(|\bstatetable\s*\(", body):
        cell["sequential"] = True
    if "clock_gating_integrated_cell" in body:
        cell["gate"] = True
    for match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        kind, name = match.groups()
        pin = group_body(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin)
        if not direction:
            continue
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", pin)
            cell["widths"][name] = bus_type.group(1) if bus_type else None
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin)
        if direction.group(1) == "input":
            cell["inputs"].add(name)
        elif direction.group(1) in ("output", "inout"):
            cell["outputs"][name] = function.group(1) if function else None
    return cell


# boolean expressions of the liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+&|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return tree


# netlists

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    return name[1:] if name.startswith("\\") else name


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression]
    bits = []
    for part in parts:
        if re.fullmatch(r"\d*'b[01]+", part):
            value = part.split("'b")[1]
            bits.extend(f"1'b{digit}" for digit in value)
        else:
            bits.append(clean(part))
    return bits


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"module\s+(\w+)\s*\(", text)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(" + IDENT + r")\s*;", text, re.M):
        direction, _, high, low, name = match.groups()
        name = clean(name)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(" + IDENT + r")\s*\((.*?)\n\s*\);", re.M | re.S)
    body_start = text.index(";", header.end()) + 1 if header else 0
    for match in pattern.finditer(text, body_start):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, re.S):
            pins[pin.group(1)] = split_bits(pin.group(2))
        instances[clean(name)] = (master, pins)
    if not instances or header is None:
        sys.exit(f"eco_patch: {path} holds no netlist")
    return ports, instances


class Design:
    """A netlist with its drivers, sources and endpoints under names shared across netlists."""

    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.sources = {}
        self.endpoints = {}
        self.registers = {}
        self.clock_of = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.sources[name] = ("port", name)
            else:
                self.endpoints[("port", name)] = name
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, bits in pins.items():
                width = len(bits)
                for index, net in enumerate(bits):
                    label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if pin in cell["outputs"]:
                        if cell["sequential"] or cell["gate"] or cell["outputs"][pin] is None:
                            self.sources[net] = ("out", name, label)
                        else:
                            self.driver[net] = (name, pin)
                    elif pin in cell["inputs"]:
                        if cell["sequential"] and not cell["gate"]:
                            if pin == "CLK":
                                self.clock_of[name] = net
                            else:
                                self.endpoints[("pin", name, label)] = net
                        elif cell["gate"] and pin != "CLK":
                            self.endpoints[("pin", name, label)] = net
                        elif cell["outputs"] and all(f is None for f in cell["outputs"].values()):
                            self.endpoints[("pin", name, label)] = net
            if cell["sequential"] and not cell["gate"]:
                self.registers[name] = master
        # output ports take the net of their own name
        self.endpoints = {key: (key[1] if key[0] == "port" else net) for key, net in self.endpoints.items()}

    def source_key(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        source = self.sources.get(net)
        if source is None:
            return None
        return source

    def cone(self, net, seen):
        """Gates that drive a net, back to the sources."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            name, _ = self.driver[current]
            master, pins = self.instances[name]
            for pin in self.cells[master]["inputs"]:
                for bit in pins.get(pin, []):
                    stack.append(bit)
        return seen


# evaluation

class Evaluator:
    def __init__(self, design, values):
        self.design = design
        self.values = values
        self.cache = {}
        self.mask = (1 << VECTORS) - 1

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            key = self.design.source_key(current)
            if key is not None or current not in self.design.driver:
                self.cache[current] = self.source_value(key, current)
                stack.pop()
                continue
            name, pin = self.design.driver[current]
            master, pins = self.design.instances[name]
            inputs = {p: pins[p][0] for p in self.design.cells[master]["inputs"] if p in pins}
            pending = [bit for bit in inputs.values() if bit not in self.cache]
            if pending:
                stack.extend(pending)
                continue
            tree = parse_function(self.design.cells[master]["outputs"][pin])
            self.cache[current] = self.evaluate(tree, {p: self.cache[b] for p, b in inputs.items()})
            stack.pop()
        return self.cache[net]

    def source_value(self, key, net):
        if key is None:
            return self.values.setdefault(("floating", net), 0)
        if key[0] == "const":
            return self.mask if key[1] else 0
        if key not in self.values:
            self.values[key] = random.getrandbits(VECTORS)
        return self.values[key]

    def evaluate(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            return self.mask if tree[1] else 0
        if kind == "not":
            return ~self.evaluate(tree[1], inputs) & self.mask
        left = self.evaluate(tree[1], inputs)
        right = self.evaluate(tree[2], inputs)
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# proofs

def smt_name(key):
    return "|" + "/".join(str(part) for part in key).replace("|", "_") + "|"


def smt_tree(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_tree(tree[1], inputs)})"
    return f"({kind} {smt_tree(tree[1], inputs)} {smt_tree(tree[2], inputs)})"


def smt_cone(design, prefix, net, defined, lines, sources):
    order = []
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        key = design.source_key(current)
        if (prefix, current) in defined:
            continue
        if key is not None or current not in design.driver:
            key = key or ("floating", prefix, current)
            sources.add(key)
            defined[(prefix, current)] = smt_name(key) if key[0] != "const" else ("true" if key[1] else "false")
            continue
        name, pin = design.driver[current]
        master, pins = design.instances[name]
        inputs = {p: pins[p][0] for p in design.cells[master]["inputs"] if p in pins}
        if expanded:
            tree = parse_function(design.cells[master]["outputs"][pin])
            symbol = f"|{prefix}:{current}|"
            lines.append(f"(define-fun {symbol} () Bool {smt_tree(tree, {p: defined[(prefix, b)] for p, b in inputs.items()})})")
            defined[(prefix, current)] = symbol
            continue
        stack.append((current, True))
        for bit in inputs.values():
            if (prefix, bit) not in defined:
                stack.append((bit, False))
    return defined[(prefix, net)]


def prove(old, new, keys):
    defined = {}
    body = []
    sources = set()
    checks = []
    for key in keys:
        left = smt_cone(old, "old", old.endpoints[key], defined, body, sources)
        right = smt_cone(new, "new", new.endpoints[key], defined, body, sources)
        checks.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
    script = [f"(declare-const {smt_name(source)} Bool)" for source in sorted(sources, key=str)]
    script += body + checks
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(keys) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco_patch: the solver left {len(keys)} proofs undecided: {result.stdout[-400:]} {result.stderr[-400:]}")
    return dict(zip(keys, answers))


# structural signatures, equal for cones built alike

def signatures(design):
    memo = {}

    def signature(net):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = design.source_key(current)
            if key is not None or current not in design.driver:
                memo[current] = hash(key or ("floating", current))
                stack.pop()
                continue
            name, pin = design.driver[current]
            master, pins = design.instances[name]
            inputs = sorted((p, pins[p][0]) for p in design.cells[master]["inputs"] if p in pins)
            pending = [bit for _, bit in inputs if bit not in memo]
            if pending:
                stack.extend(pending)
                continue
            function = design.cells[master]["outputs"][pin]
            memo[current] = hash((function, tuple((p, memo[b]) for p, b in inputs)))
            stack.pop()
        return memo[net]

    return signature


def tcl_value(value):
    """A Tcl list or dict of the value, each word braced; names hold no braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\"):
        sys.exit(f"eco_patch: {text} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="the patch as JSON, and beside it as a Tcl dict")
    args = parser.parse_args()
    random.seed(SEED)

    masters = set()
    for path in (args.old, args.new):
        for master, _ in read_netlist(path)[1].values():
            masters.add(master)
    cells = read_liberty(args.lib, masters)
    old = Design(args.old, cells)
    new = Design(args.new, cells)

    if old.ports != new.ports:
        sys.exit("eco_patch: the ports differ between the netlists")
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"eco_patch: registers removed by the change are not handled: {removed[:10]}")
    added = sorted(set(new.registers) - set(old.registers))
    for name in set(old.registers) & set(new.registers):
        if old.instances[name][0] != new.instances[name][0]:
            sys.exit(f"eco_patch: register {name} changed its cell")

    # compare every endpoint that both netlists have
    shared = sorted(set(old.endpoints) & set(new.endpoints), key=str)
    only_new = sorted(set(new.endpoints) - set(old.endpoints), key=str)
    only_old = sorted(set(old.endpoints) - set(new.endpoints), key=str)
    if only_old:
        sys.exit(f"eco_patch: endpoints that the change removes are not handled: {only_old[:10]}")
    old_signature = signatures(old)
    new_signature = signatures(new)
    values = {}
    old_values = Evaluator(old, values)
    new_values = Evaluator(new, values)
    changed = set(only_new)
    to_prove = []
    same_structure = 0
    for key in shared:
        if old_signature(old.endpoints[key]) == new_signature(new.endpoints[key]):
            same_structure += 1
        elif old_values.net(old.endpoints[key]) != new_values.net(new.endpoints[key]):
            changed.add(key)
        else:
            to_prove.append(key)
    proofs = prove(old, new, to_prove) if to_prove else {}
    changed |= {key for key, answer in proofs.items() if answer == "sat"}

    # Each new register takes the clock leaf and the scan chain place of an
    # existing register on its clock whose inputs overlap its own most.
    def sources_of(name):
        cone = new.cone(new.endpoints[("pin", name, "D")], set())
        found = set()
        for net in cone | {new.endpoints[("pin", name, "D")]}:
            master, pins = new.instances[new.driver[net][0]] if net in new.driver else (None, {})
            for pin in (new.cells[master]["inputs"] if master else ()):
                for bit in pins.get(pin, []):
                    if new.source_key(bit) is not None:
                        found.add(new.source_key(bit))
            if new.source_key(net) is not None:
                found.add(new.source_key(net))
        return found

    clocks = {}
    for name in added:
        key = new.source_key(new.clock_of[name])
        if key is None:
            sys.exit(f"eco_patch: the clock of {name} comes from no port or clock gate")
        prefix = name.split(".")[0] + "."
        siblings = [other for other in new.registers
                    if other in old.registers and other.startswith(prefix)
                    and new.source_key(new.clock_of[other]) == key
                    and not re.search(r"\.u_sync\.|_stage\$", other)]
        if not siblings:
            sys.exit(f"eco_patch: no existing register of {prefix[:-1]} shares the clock of {name}")
        own = sources_of(name)
        siblings.sort(key=lambda other: (-len(own & sources_of(other)), other))
        clocks[name] = siblings[0]

    # The new netlist's gates behind the changed endpoints. A cell that the
    # RTL names (a reset bypass, say) and that the old netlist has alike is
    # used where it stands, so its output is a source of the patch.
    def reused(net):
        name, pin = new.driver[net]
        if re.fullmatch(r"_\d+_", name) or name not in old.instances:
            return False
        if old.instances[name][0] != new.instances[name][0]:
            return False
        old_net = old.instances[name][1].get(pin, [None])[0]
        return old_net in old.driver and old_signature(old_net) == new_signature(net)

    kept_cells = {}
    for net in list(new.driver):
        if reused(net):
            kept_cells[net] = new.driver[net]
    for net, (name, pin) in kept_cells.items():
        new.sources[net] = ("out", name, pin)
        del new.driver[net]
    gates = set()
    for key in changed:
        new.cone(new.endpoints[key], gates)
    gate_names = sorted({new.driver[net][0] for net in gates})

    def reference(net):
        key = new.source_key(net)
        if key is None and net in new.driver:
            return {"new": net}
        if key is None:
            sys.exit(f"eco_patch: net {net} has no driver")
        if key[0] == "const":
            return {"const": key[1]}
        if key[0] == "port":
            return {"port": key[1]}
        return {"pin": [key[1], key[2]]}

    patch = {
        "registers": [{"name": name, "master": new.instances[name][0], "clock_sibling": clocks[name]} for name in added],
        "gates": [],
        "endpoints": [],
        "summary": {},
    }
    for name in gate_names:
        master, pins = new.instances[name]
        connections = {}
        for pin, bits in pins.items():
            if len(bits) != 1:
                sys.exit(f"eco_patch: gate {name} has a bus pin")
            if pin in cells[master]["outputs"]:
                connections[pin] = {"new": bits[0]}
            else:
                connections[pin] = reference(bits[0])
        patch["gates"].append({"name": name, "master": master, "pins": connections})
    for key in sorted(changed, key=str):
        entry = {"kind": key[0], "net": reference(new.endpoints[key])}
        if key[0] == "port":
            entry["port"] = key[1]
        else:
            entry["instance"] = key[1]
            entry["pin"] = key[2]
        patch["endpoints"].append(entry)
    # what the layout is expected to lose: the old gates that feed only changed endpoints
    old_cones = set()
    for key in changed:
        if key in old.endpoints:
            old.cone(old.endpoints[key], old_cones)
    kept = set()
    for key in old.endpoints:
        if key not in changed:
            old.cone(old.endpoints[key], kept)
    old_only = {old.driver[net][0] for net in old_cones - kept}
    touched_nets = set(gates)
    for name in gate_names:
        for bits in new.instances[name][1].values():
            touched_nets.update(bits)
    touched_nets.update(new.endpoints[key] for key in changed)

    patch["summary"] = {
        "endpoints_compared": len(shared),
        "same_structure": same_structure,
        "proved_equal": sum(1 for answer in proofs.values() if answer == "unsat"),
        "changed": len(changed),
        "new_endpoints": len(only_new),
        "registers_added": len(added),
        "gates": len(gate_names),
        "named_cells_used_in_place": len(kept_cells),
        "old_gates_feeding_only_changed_endpoints": len(old_only),
        "nets_of_the_patch": len(touched_nets),
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write(f"set patch {tcl_value(patch)}\n")
    print(json.dumps(patch["summary"]))
    for key in sorted(changed, key=str):
        print("changed", "/".join(str(part) for part in key))


if __name__ == "__main__":
    main()
