#!/usr/bin/env python3
"""Copy the top's final netlist twice with unknown flops planted at the ends of its own chains, for the scan end check.

In the first copy one flop without reset is put between the last flop of
chain 17 and the port buffer of scan_out[17], so it stands at position 0 and
drives the port before the first shift edge. In the second copy six such flops
are put into chain 16 (hclk) behind its third flop from the end, so they stand
at positions 3 to 8. Each planted flop takes its own output as data, so nothing
makes it known out of reset, and it takes the clock and scan enable of the flop
that it follows on the chain.
"""

import argparse
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PASS_THROUGH = ("BUF", "HB", "INV")


def pin(body, name):
    match = re.search(rf"\.{name}\(([^()]*)\)", body)
    return match.group(1) if match else None


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.driver = {}
        header = re.search(r"^module\s+dpd_top(_c512)?\b.*?\);\n", text, re.M | re.S)
        if not header:
            raise SystemExit("not found: module dpd_top or dpd_top_c512")
        end = re.search(r"^endmodule", text[header.end():], re.M)
        self.body_start, self.body_end = header.end(), header.end() + end.start()
        for match in INSTANCE.finditer(text, self.body_start, self.body_end):
            cell, name, body = match.groups()
            self.instances[name] = (cell, body)
            for output in ("Y", "QN"):
                net = pin(body, output)
                if net is not None:
                    self.driver[net.strip()] = name

    def port_buffer(self, port):
        for name, (cell, body) in self.instances.items():
            net = pin(body, "Y")
            if net is not None and net.strip() == port:
                return name
        raise SystemExit(f"not found: the port buffer of {port}")

    def flop_behind(self, net):
        # the scan flop whose output reaches net through buffers and inverters
        seen = net.strip()
        while True:
            name = self.driver.get(seen)
            if name is None:
                raise SystemExit(f"not found: a driver of {seen}")
            cell, body = self.instances[name]
            if cell.startswith("SDF"):
                return name
            if not cell.startswith(PASS_THROUGH):
                raise SystemExit(f"{name} ({cell}) drives {seen} and is neither a buffer nor a scan flop")
            seen = pin(body, "A").strip()

    def chain_end(self, port, count):
        flops = [self.flop_behind(pin(self.instances[self.port_buffer(port)][1], "A"))]
        while len(flops) < count:
            flops.append(self.flop_behind(pin(self.instances[flops[-1]][1], "SI")))
        return flops

    def rewire(self, name, pin_name, net):
        cell, body = self.instances[name]
        new_body, count = re.subn(rf"\.{pin_name}\([^()]*\)", f".{pin_name}({net})", body, count=1)
        if count != 1:
            raise SystemExit(f"not found: pin {pin_name} of {name}")
        start = self.text.index(body, self.body_start)
        self.text = self.text[:start] + new_body + self.text[start + len(body):]
        self.instances[name] = (cell, new_body)

    def insert(self, prefix, count, source, follower):
        # count flops from the net source, whose last output is returned
        cell, body = self.instances[follower]
        clock, enable = pin(body, "CLK"), pin(body, "SE")
        wires, cells = [], []
        previous = source
        for index in range(count):
            output = f"{prefix}_{index}"
            wires.append(f" wire {output};\n")
            cells.append(f" {cell} {prefix}_flop_{index} (.CLK({clock}),\n    .QN({output}),\n    .D({output}),\n"
                         f"    .SE({enable}),\n    .SI({previous}));\n")
            previous = output
        self.text = (self.text[:self.body_start] + "".join(wires) + self.text[self.body_start:self.body_end]
                     + "".join(cells) + self.text[self.body_end:])
        self.body_end += sum(map(len, wires)) + sum(map(len, cells))
        return previous, clock.strip()


def chain_17_position_0(text):
    netlist = Netlist(text)
    buffer = netlist.port_buffer("scan_out[17]")
    last = netlist.chain_end("scan_out[17]", 1)[0]
    tail = pin(netlist.instances[buffer][1], "A")
    output, clock = netlist.insert("bad_scan_end_17", 1, tail, last)
    netlist.rewire(buffer, "A", output)
    print(f"chain 17: 1 flop without reset on {clock} between {last} and {buffer}, at position 0")
    return netlist.text


def chain_16_positions_3_to_8(text):
    netlist = Netlist(text)
    ends = netlist.chain_end("scan_out[16]", 3)
    source = pin(netlist.instances[ends[2]][1], "SI")
    output, clock = netlist.insert("bad_scan_end_16", 6, source, ends[2])
    netlist.rewire(ends[2], "SI", output)
    print(f"chain 16: 6 flops without reset on {clock} behind {ends[2]}, at positions 3 to 8")
    return netlist.text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the top's final netlist")
    parser.add_argument("chain_17_out", help="copy with an unknown flop at position 0 of chain 17")
    parser.add_argument("chain_16_out", help="copy with unknown flops at positions 3 to 8 of chain 16")
    args = parser.parse_args()
    text = open(args.netlist).read()
    open(args.chain_17_out, "w").write(chain_17_position_0(text))
    open(args.chain_16_out, "w").write(chain_16_positions_3_to_8(text))


if __name__ == "__main__":
    main()
