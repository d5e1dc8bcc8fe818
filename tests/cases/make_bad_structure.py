#!/usr/bin/env python3
"""Writes a copy of a mapped netlist with two planted structure faults.

A two-input gate is put between a register and the first address pin of the
first macro, the raw reset pin rst_n is ANDed into the first macro enable pin,
and the first plain flip-flop becomes one with an asynchronous clear and set.
The structure check must refuse the copy.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

macro = re.search(r"^\s*(fakeram\S*|fakeregfile\S*)\s+\S+\s*\(", text, re.M)
if not macro:
    sys.exit("no macro instance in " + source)
pin = re.compile(r"\.(addr_in|raddr_in)\(\{\s*([^,}\s]+)")
found = pin.search(text, macro.end())
if not found:
    sys.exit("no address pin after the first macro")
net = found.group(2)
text = text[:found.start(2)] + "planted_address" + text[found.end(2):]
gate = f"  wire planted_address;\n  NAND2xp33_ASAP7_75t_R planted_gate (.A({net}), .B({net}), .Y(planted_address));\n"
text = text.replace("endmodule", gate + "endmodule", 1)

enable = re.compile(r"\.(ce_in|wen_in)\(([^()\s]+)\)")
found = enable.search(text)
if not found:
    sys.exit("no macro enable pin in " + source)
net = found.group(2)
text = text[:found.start(2)] + "planted_enable" + text[found.end(2):]
gate = f"  wire planted_enable;\n  AND2x2_ASAP7_75t_R planted_reset_gate (.A({net}), .B(rst_n), .Y(planted_enable));\n"
text = text.replace("endmodule", gate + "endmodule", 1)

flop = re.search(r"^(\s*)DFFHQNx1_ASAP7_75t_L(\s+\S+\s*\()", text, re.M)
if not flop:
    sys.exit("no plain flip-flop in " + source)
text = text[:flop.start()] + flop.group(1) + "DFFASRHQNx1_ASAP7_75t_R" + flop.group(2) + " .RESETN(1'b1), .SETN(1'b1)," + text[flop.end():]

open(target, "w").write(text)
