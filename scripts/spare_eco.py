#!/usr/bin/env python3
"""Derive release 2.2's metal-only change of the top from its routed layout, by query."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

from check_spares import read_pins
from layout_files import read_def

BOUNDARY_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ICG", "fake", "dpd_tile")
BUFFER_PREFIXES = ("BUF", "HB")


class QueryError(Exception):
    pass


def register_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, layout, pins):
        self.components = layout["components"]
        self.units = layout["units"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins_of = defaultdict(dict)
        for net, (connections, _, _) in layout["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    # a top input drives the net, an output port loads it
                    if pin in self.inputs:
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = self.components[instance][0]
                direction = pins.get(master, {}).get(pin, ("", ""))[0]
                self.pins_of[instance][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction in ("INPUT", "INOUT"):
                    self.loads[net].append((instance, pin))
                else:
                    raise QueryError(f"no direction for {master}/{pin}")

    inputs = set()

    def master(self, instance):
        return self.components[instance][0]

    def is_boundary(self, instance):
        return instance == "PIN" or self.master(instance).startswith(BOUNDARY_PREFIXES)

    def input_nets(self, instance):
        return [net for pin, net in self.pins_of[instance].items() if self.driver.get(net) != (instance, pin)]

    def output_net(self, instance):
        outputs = [net for pin, net in self.pins_of[instance].items() if self.driver.get(net) == (instance, pin)]
        if len(outputs) != 1:
            raise QueryError(f"{instance} drives {len(outputs)} nets, not one")
        return outputs[0]

    def support(self, net, seen=None):
        """Registers and input ports in the fan-in cone of NET."""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net not in self.driver:
            raise QueryError(f"net {net} has no driver")
        instance, pin = self.driver[net]
        if instance == "PIN":
            return {f"port {pin}"}
        if self.is_boundary(instance):
            return {register_name(instance)}
        found = set()
        for source in self.input_nets(instance):
            found |= self.support(source, seen)
        return found

    def reach(self, net, seen=None):
        """Registers and output ports in the fan-out cone of NET."""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        found = set()
        for instance, pin in self.loads.get(net, []):
            if instance == "PIN":
                found.add(f"port {pin}")
            elif self.is_boundary(instance):
                found.add(register_name(instance))
            else:
                found |= self.reach(self.output_net(instance), seen)
        return found

    def place(self, instance):
        _, x, y, _, _ = self.components[instance]
        return x / self.units, y / self.units


def exactly_one(what, found):
    found = sorted(found)
    if len(found) != 1:
        raise QueryError(f"{what}: {len(found)} found ({', '.join(found[:6])}), not one")
    return found[0]


def register_output(netlist, register, pin):
    instances = [name for name in netlist.components if register_name(name) == register]
    instance = exactly_one(f"register {register}", instances)
    net = netlist.output_net(instance)
    if netlist.driver[net] != (instance, pin):
        raise QueryError(f"register {register} drives {net} from {netlist.driver[net][1]}, not {pin}")
    return net


def read_functions(paths):
    """{cell: {output pin: Python expression}} from the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    expression = match.group(1)
                    for old, new in (("!", " not "), ("*", " and "), ("+", " or "), ("^", " != ")):
                        expression = expression.replace(old, new)
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def evaluate(netlist, functions, net, values):
    """NET's value with the registers' outputs set by VALUES, through the gates of its cone."""
    instance, pin = netlist.driver[net]
    if instance == "PIN" or netlist.is_boundary(instance):
        name = register_name(instance) if instance != "PIN" else f"port {pin}"
        if name not in values:
            raise QueryError(f"no value for {name} in the cone of {net}")
        return values[name]
    expression = functions.get(netlist.master(instance), {}).get(pin)
    if expression is None:
        raise QueryError(f"no function for {netlist.master(instance)}/{pin}")
    inputs = {input_pin: evaluate(netlist, functions, source, values)
              for input_pin, source in netlist.pins_of[instance].items() if (instance, input_pin) != (instance, pin)
              and netlist.driver.get(source) != (instance, input_pin)}
    return bool(eval(expression, {}, inputs))


def gate_behind_port(netlist, port):
    """The first gate behind an output port, through its buffers, and its output net."""
    nets = [net for net, loads in netlist.loads.items() if ("PIN", port) in loads]
    net = exactly_one(f"net of port {port}", nets)
    while True:
        instance, _ = netlist.driver[net]
        if instance == "PIN" or netlist.is_boundary(instance):
            raise QueryError(f"port {port} has no gate behind it")
        if not netlist.master(instance).startswith(BUFFER_PREFIXES):
            return instance, net
        sources = netlist.input_nets(instance)
        net = exactly_one(f"input of buffer {instance}", sources)


def unused_spares(netlist, kind):
    """Spares of KIND whose inputs all sit on their group's tie nets and whose output is open."""
    found = []
    for name in netlist.components:
        parts = name.split("_")
        if len(parts) < 3 or parts[0] != "spare" or "_".join(parts[2:]) != kind:
            continue
        group = parts[1]
        ties = {f"spare_{group}_low", f"spare_{group}_high"}
        connected = netlist.pins_of[name]
        if all(net in ties for net in netlist.input_nets(name)) and not any(
            netlist.driver.get(net) == (name, pin) for pin, net in connected.items()
        ):
            found.append(name)
    return found


def nearest_spare(netlist, kind, instances):
    points = [netlist.place(instance) for instance in instances if instance != "PIN"]
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    best = None
    for spare in unused_spares(netlist, kind):
        sx, sy = netlist.place(spare)
        distance = abs(sx - x) + abs(sy - y)
        if best is None or distance < best[0]:
            best = (distance, spare)
    if best is None:
        raise QueryError(f"no unused spare {kind}")
    return best[1], best[0], (x, y)


def tie_net(netlist, spare, pin):
    net = netlist.pins_of[spare].get(pin)
    group = spare.split("_")[1]
    if net not in (f"spare_{group}_low", f"spare_{group}_high"):
        raise QueryError(f"{spare}/{pin} is not on its group's tie nets")
    return net


def derive(netlist, functions):
    edits = []
    table = []
    touched = set()

    def expect(net):
        driver = netlist.driver[net]
        loads = sorted(netlist.loads.get(net, []))
        edits.append(["expect", net, f"{driver[0]}/{driver[1]}"] + [f"{i}/{p}" for i, p in loads])

    def move(instance, pin, old, new):
        edits.append(["disconnect", instance, pin, old])
        edits.append(["connect", instance, pin, new])
        touched.update((old, new))

    # swap control: the accept term and its complement
    accept_support = {"u_swap_control.strobe", "u_reset_hold.tile_reset", "u_loader.state[0]",
                      "u_loader.state[1]", "u_loader.state[2]"} | {f"u_swap_control.window[{i}]" for i in range(4)}
    candidates = {net for net in netlist.driver
                  if netlist.driver[net][0] != "PIN" and not netlist.is_boundary(netlist.driver[net][0])
                  and netlist.support(net) == accept_support
                  and "u_swap_control.swap_strobe" in netlist.reach(net)}
    heads = [net for net in candidates
             if not set(netlist.input_nets(netlist.driver[net][0])) & candidates]
    accept = exactly_one("accept of swap control", heads)

    # accept must be 1 for a strobe with no window, load or reset, and 0 without the strobe;
    # the registers' QN outputs give the complement of each bit
    idle = {name: True for name in accept_support}
    for strobe, wanted in ((False, True), (True, False)):
        idle["u_swap_control.strobe"] = strobe
        if evaluate(netlist, functions, accept, idle) != wanted:
            raise QueryError(f"{accept} is not accept: {not wanted} with the strobe register's QN at {int(strobe)}")
    inverters = [(i, p) for i, p in netlist.loads[accept] if i != "PIN" and netlist.master(i).startswith("INV")]
    inverter, inverter_pin = exactly_one("inverter of accept", [f"{i}/{p}" for i, p in inverters]).split("/")
    accept_n = netlist.output_net(inverter)
    capture_n = register_output(netlist, "u_capture_engine.capture_enable", "QN")
    others = [(i, p) for i, p in netlist.loads[accept] if i != inverter]
    if not others:
        raise QueryError("accept has no load beside its inverter")

    nand, distance, centre = nearest_spare(
        netlist, "nand2", [netlist.driver[accept][0], netlist.driver[capture_n][0], inverter]
        + [i for i, _ in netlist.loads[accept_n] if i != inverter] + [i for i, _ in others])
    inverter_out = [p for p, n in netlist.pins_of[inverter].items() if n == accept_n][0]
    accept_new = "eco_swap_accept"

    for net in (accept, accept_n, capture_n):
        expect(net)
    edits.append(["create", accept_new])
    for instance, pin in others:
        move(instance, pin, accept, accept_new)
    move(inverter, inverter_pin, accept, accept_n)
    move(inverter, inverter_out, accept_n, accept_new)
    move(nand, "A", tie_net(netlist, nand, "A"), accept)
    move(nand, "B", tie_net(netlist, nand, "B"), capture_n)
    edits.append(["connect", nand, "Y", accept_n])
    touched.add(accept_n)
    table.append((nand, netlist.master(nand), distance,
                  f"Y = NAND(A = {accept} accept, B = {capture_n} NOT capture_enable) drives {accept_n}, "
                  f"the complement of accept; {inverter} moves from {accept} to {accept_n} and drives "
                  f"{accept_new} into " + ", ".join(f"{i}/{p}" for i, p in others)))

    # ID bit 8: the read-back mux of ahb_hrdata[8] OR the ID read of bit 9
    gate9, _ = gate_behind_port(netlist, "ahb_hrdata[9]")
    id_support = {"u_slave.data_register_read"} | {f"u_slave.data_index[{i}]" for i in range(3)}
    id_read = exactly_one("ID read at the ahb_hrdata[9] mux",
                          [net for net in netlist.input_nets(gate9) if netlist.support(net) == id_support])
    gate8, mux8 = gate_behind_port(netlist, "ahb_hrdata[8]")
    if id_support <= netlist.support(mux8):
        raise QueryError("ahb_hrdata[8] already depends on the ID read")
    gate8_pin = [p for p, n in netlist.pins_of[gate8].items() if n == mux8][0]

    ao22, distance, centre = nearest_spare(
        netlist, "ao22", [gate8, netlist.driver[id_read][0]] + [i for i, _ in netlist.loads[mux8]])
    for pin in ("A2", "B2"):
        if not tie_net(netlist, ao22, pin).endswith("_high"):
            raise QueryError(f"{ao22}/{pin} is not tied high, so the AO22 would not pass its first inputs")
    bit8_new = "eco_read_bit8"
    for net in (mux8, id_read):
        expect(net)
    edits.append(["create", bit8_new])
    move(gate8, gate8_pin, mux8, bit8_new)
    move(ao22, "A1", tie_net(netlist, ao22, "A1"), bit8_new)
    move(ao22, "B1", tie_net(netlist, ao22, "B1"), id_read)
    edits.append(["connect", ao22, "Y", mux8])
    touched.add(mux8)
    table.append((ao22, netlist.master(ao22), distance,
                  f"Y = A1 A2 + B1 B2 with A1 = {bit8_new} from {gate8} (the old mux of bit 8), "
                  f"B1 = {id_read} (the ID read), A2 and B2 tied high, drives {mux8} to the port buffer"))
    return edits, table, sorted(touched), [nand, ao22]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="the routed top's DEF, where the change starts")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and blocks")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells, for their functions")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--used", required=True, help="the spare cells that the change uses")
    args = parser.parse_args()

    layout = read_def(args.layout)
    text = open(args.layout).read()
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    Netlist.inputs = {name.replace("\\", "") for name, direction in
                      re.findall(r"^\s*- (\S+) .*?\+ DIRECTION (\w+)", pins_section, re.M | re.S) if direction == "INPUT"}
    try:
        netlist = Netlist(layout, read_pins(args.lef))
        edits, table, touched, used = derive(netlist, read_functions(args.lib))
    except QueryError as error:
        print(f"FAIL spare ECO: {error}")
        return 1

    with open(args.edits, "w") as handle:
        handle.write("# generated by scripts/spare_eco.py from the routed top's DEF\n")
        for edit in edits:
            handle.write(" ".join("{" + word + "}" for word in edit) + "\n")
    with open(args.used, "w") as handle:
        handle.write("\n".join(used) + "\n")
    for spare, master, distance, text in table:
        print(f"spare {spare} ({master}), {distance:.1f} um from the cells it joins: {text}")
    print(f"nets touched: {len(touched)}: {' '.join(touched)}")
    print("PASS spare ECO: every query found exactly one object")
    return 0


if __name__ == "__main__":
    sys.exit(main())
