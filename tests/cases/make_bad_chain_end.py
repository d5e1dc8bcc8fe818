#!/usr/bin/env python3
"""Copy the top's final netlist with chain 17 ending in flops without a reset, for the reset check.

Eight scan flip-flops without reset are put between the chain's last flop and
the port buffer of scan_out[17]. Each takes its own output as data, so nothing
makes it known out of reset, and the port must be unknown at the first shift
edges, as it was when chain 17 ended in the capture deskew in release 2.1.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
ADDED = 8


def pin(body, name):
    match = re.search(rf"\.{name}\(([^()]*)\)", body)
    return match.group(1).strip() if match else None


def main():
    netlist_in, netlist_out = sys.argv[1:3]
    text = open(netlist_in).read()

    port_buffer = scan_flop = None
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if pin(body, "Y") == "scan_out[17]":
            port_buffer = match
        elif cell.startswith("SDFH") and "u_swap_control" in name and scan_flop is None:
            scan_flop = match
    if not (port_buffer and scan_flop):
        raise SystemExit("not found: the port buffer of scan_out[17] or a scan flop of the swap control")

    tail = pin(port_buffer.group(3), "A")
    clock = pin(scan_flop.group(3), "CLK")
    enable = pin(scan_flop.group(3), "SE")
    cell = scan_flop.group(1)
    if not (tail and clock and enable):
        raise SystemExit("not found: the tail net, the clock or the scan enable net")

    wires, cells = [], []
    previous = tail
    for index in range(ADDED):
        output = f"bad_chain_end_{index}"
        wires.append(f" wire {output};\n")
        cells.append(f" {cell} bad_chain_end_flop_{index} (.CLK({clock}),\n    .D({output}),\n"
                     f"    .QN({output}),\n    .SE({enable}),\n    .SI({previous}));\n")
        previous = output

    body = port_buffer.group(3)
    new_body = re.sub(r"\.A\([^()]*\)", f".A({previous})", body, count=1)
    text = text[:port_buffer.start(3)] + new_body + text[port_buffer.end(3):]

    header = re.search(r"^module\s+dpd_top\b.*?\);\n", text, re.M | re.S)
    module_end = re.search(r"^endmodule", text[header.end():], re.M) if header else None
    if not module_end:
        raise SystemExit("not found: module dpd_top")
    end = header.end() + module_end.start()
    text = text[:header.end()] + "".join(wires) + text[header.end():end] + "".join(cells) + text[end:]
    open(netlist_out, "w").write(text)
    print(f"top: {ADDED} flops without reset, each holding its own output, on {clock} put behind {tail}, the end of chain 17")


if __name__ == "__main__":
    main()
