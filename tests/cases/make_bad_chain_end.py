#!/usr/bin/env python3
"""Copy the top's final netlist with chain 17 ending in flops without a reset, for the reset check.

Eight scan flip-flops without reset are put between the chain's last flop and
the port buffer of scan_out[17]. Each takes its own output as data, so nothing
makes it known out of reset, and the port must be unknown at the first shift
edges, as it was when chain 17 ended in the capture deskew in release 2.1.
"""

import sys

from make_bad_scan_ends import Netlist, pin

ADDED = 8


def main():
    netlist_in, netlist_out = sys.argv[1:3]
    netlist = Netlist(open(netlist_in).read())
    buffer = netlist.port_buffer("scan_out[17]")
    last = netlist.chain_end("scan_out[17]", 1)[0]
    tail = pin(netlist.instances[buffer][1], "A")
    output, clock = netlist.insert("bad_chain_end", ADDED, tail, last)
    netlist.rewire(buffer, "A", output)
    open(netlist_out, "w").write(netlist.text)
    print(f"top: {ADDED} flops without reset, each holding its own output, on {clock} put behind {last}, the end of chain 17")


if __name__ == "__main__":
    main()
