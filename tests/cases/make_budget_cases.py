#!/usr/bin/env python3
"""Write a small placed tile and its netlist for scripts/check_budgets.py.

The good tile has 8% SLVT cells, 2% of its area in hold buffers and the outline
that the floorplan would give at 58%. With --bad, 46% of the cells are SLVT,
hold buffers take 18% of the area, and the outline has twice the rows.
"""

import argparse
import glob
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from layout_files import read_lef_macros  # noqa: E402

UNITS = 1000
SITE = 0.054
ROW = 0.27
ROW_STEP = 8
WIDTH_SITES = 200


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lefs = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    macros = read_lef_macros(lefs)

    # 400 logic cells and 100 flops; some logic cells become SLVT, some buffers hold buffers
    slvt_share, hold_count = (0.80, 200) if args.bad else (0.10, 20)
    cells = []
    for index in range(400):
        vt = "SL" if index < 400 * slvt_share else "R"
        master = f"BUFx2_ASAP7_75t_{vt}" if index % 2 else f"NAND2x1_ASAP7_75t_{vt}"
        cells.append((f"logic_{index}", master))
    for index in range(100):
        cells.append((f"flop_{index}", "DFFHQNx1_ASAP7_75t_L"))
    buffers = [(f"hold{index}", "BUFx2_ASAP7_75t_R") for index in range(hold_count)]

    scan_twin = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}
    area = sum(math.prod(macros[scan_twin.get(m, m)]["size"]) for _, m in cells)
    width = WIDTH_SITES * SITE
    rows = math.ceil(area / (0.58 * width * ROW) / ROW_STEP - 1e-9) * ROW_STEP
    if args.bad:
        rows *= 2

    placed = [(name, scan_twin.get(master, master)) for name, master in cells] + buffers
    components = [f"- {name} {master} + PLACED ( 0 0 ) N ;" for name, master in placed]
    components += [f"- tap_{index} TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;" for index in range(20)]
    with open(os.path.join(args.out, "dpd_tile.def"), "w") as handle:
        handle.write(f"VERSION 5.8 ;\nDESIGN dpd_tile ;\nUNITS DISTANCE MICRONS {UNITS} ;\n"
                     f"DIEAREA ( 0 0 ) ( {round(width * UNITS)} {round(rows * ROW * UNITS)} ) ;\n"
                     f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
                     "NETS 0 ;\nEND NETS\nEND DESIGN\n")
    with open(os.path.join(args.out, "dpd_tile.v"), "w") as handle:
        handle.write("module dpd_tile ();\n" + "".join(f" {master} {name} ();\n" for name, master in cells)
                     + "endmodule\n")


if __name__ == "__main__":
    main()
