#!/usr/bin/env python3
"""Plant release 2.0's memory ports in a copy of the top's netlist.

Each macro enable pin and its clock gate's enable are moved from the gated
enable (register, reset and scan enable) back to the wrapper's enable register
alone. With --rewire gates only the clock gates are moved and the macro enable
pins keep the gated enable, and with --rewire pins it is the other way round.
The scan flip-flops have only an inverted output, so each port gets an
inverter after its register. --wrapper limits the change to the named
wrappers, such as the long-capture product's second code capture
(high_half.u_code_capture), which release 2.0 did not have.
"""

import argparse
import re

# wrapper, enable register, macro pin, clock gate
PORTS = [
    ("bank[0].u_bank", "write_enable_q", "wen_in", "u_write_gate"),
    ("bank[0].u_bank", "read_enable_q", "ren_in", "u_read_gate"),
    ("bank[1].u_bank", "write_enable_q", "wen_in", "u_write_gate"),
    ("bank[1].u_bank", "read_enable_q", "ren_in", "u_read_gate"),
    ("u_code_capture", "enable_q", "ce_in", "u_gate"),
    ("u_adc_capture", "enable_q", "ce_in", "u_gate"),
    ("high_half.u_code_capture", "enable_q", "ce_in", "u_gate"),
    ("high_half.u_adc_capture", "enable_q", "ce_in", "u_gate"),
]
RELEASE_2_0 = [wrapper for wrapper, *_ in PORTS if not wrapper.startswith("high_half.")]


def instance_span(text, name):
    """Start and end of the instance statement whose escaped name starts with name."""
    match = re.search(r"^\s*\w+\s+\\" + re.escape(name) + r"\S*\s+\(", text, re.M)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end + 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--rewire", choices=("both", "gates", "pins"), default="both",
                        help="what moves to the enable register: the macro pins and the clock gates, or one of them")
    parser.add_argument("--wrapper", action="append", choices=[wrapper for wrapper, *_ in PORTS],
                        help="a wrapper whose ports move; all of release 2.0's if none is given")
    args = parser.parse_args()
    text = open(args.netlist).read()
    module = re.search(r"^module (dpd_top\w*) ", text, re.M)
    if not module:
        raise SystemExit("no module dpd_top or dpd_top_c512 in the netlist")

    wires = []
    inverters = []
    for index, (wrapper, register, pin, gate) in enumerate(PORTS):
        if wrapper not in (args.wrapper or RELEASE_2_0):
            continue
        start, end = instance_span(text, f"{wrapper}.{register}$")
        output = re.search(r"\.QN\(([^)]+)\)", text[start:end])
        if not output:
            raise SystemExit(f"{wrapper}.{register} has no QN connection")
        net = f"old_memory_enable_{index}"
        wires.append(f" wire {net};\n")
        inverters.append(f" INVx1_ASAP7_75t_R old_memory_inverter_{index} (.A({output.group(1).strip()}), .Y({net}));\n")

        moves = []
        if args.rewire in ("both", "pins"):
            moves.append((f"{wrapper}.u_macro ", pin))
        if args.rewire in ("both", "gates"):
            moves.append((f"{wrapper}.{gate}.u_cell ", "ENA"))
        for name, port in moves:
            start, end = instance_span(text, name)
            statement, count = re.subn(r"\." + port + r"\([^)]*\)", f".{port}({net})", text[start:end])
            if count != 1:
                raise SystemExit(f"{name.strip()} has {count} connections of {port}")
            text = text[:start] + statement + text[end:]
        moved = {"both": f"{pin} and {gate} enable", "gates": f"{gate} enable", "pins": pin}[args.rewire]
        print(f"{wrapper}: {moved} moved to {register}")

    module_start = text.index(module.group(0))
    header_end = text.index(");", module_start) + 2
    module_end = text.index("endmodule", module_start)
    text = text[:header_end] + "\n" + "".join(wires) + text[header_end:module_end] + "".join(inverters) + text[module_end:]
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
