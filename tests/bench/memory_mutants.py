#!/usr/bin/env python3
"""Apply each hand-written mutant of the memory wrappers to a copy of rtl/ and run the memory bench on it.

The wiring mutants move either the clock gates or the macro enable pins back
onto the enable register, as in release 2.0, and keep the other on the gated
enable. The memory contents do not change with either, so the bench can't see
them and they do not fail this run. The memory scan check on the final netlist
kills both (make check-memory-scan-bad, its clock gate and enable pin cases).
For the long-capture product (--top dpd_top_c512) the second SRAM of each
capture pair also gets mutants that cut its scan enable or its reset.
"""

import argparse
import os
import shutil
import subprocess
import sys
import time

REGFILE = "rtl/common/dpd_regfile_128x64.sv"
CODE_SRAM = "rtl/common/dpd_sram_256x256.sv"
ADC_SRAM = "rtl/common/dpd_sram_256x64.sv"
TOP = "rtl/top/dpd_top.sv"

WRITE_PORT = "assign macro_write_enable = write_enable_q && write_reset_n && !scan_en;"
READ_PORT = "assign macro_read_enable = read_enable_q && read_reset_n && !scan_en;"
SRAM_PORT = "assign macro_enable = enable_q && reset_n && !scan_en;"

# name, file, text, replacement
TERM_MUTANTS = [
    ("bank_write_no_scan", REGFILE, WRITE_PORT, WRITE_PORT.replace(" && !scan_en", "")),
    ("bank_write_no_reset", REGFILE, WRITE_PORT, WRITE_PORT.replace(" && write_reset_n", "")),
    ("bank_write_scan_inverted", REGFILE, WRITE_PORT, WRITE_PORT.replace("!scan_en", "scan_en")),
    ("bank_read_no_scan", REGFILE, READ_PORT, READ_PORT.replace(" && !scan_en", "")),
    ("bank_read_no_reset", REGFILE, READ_PORT, READ_PORT.replace(" && read_reset_n", "")),
    ("bank_read_scan_inverted", REGFILE, READ_PORT, READ_PORT.replace("!scan_en", "scan_en")),
    ("code_capture_no_scan", CODE_SRAM, SRAM_PORT, SRAM_PORT.replace(" && !scan_en", "")),
    ("code_capture_no_reset", CODE_SRAM, SRAM_PORT, SRAM_PORT.replace(" && reset_n", "")),
    ("code_capture_scan_inverted", CODE_SRAM, SRAM_PORT, SRAM_PORT.replace("!scan_en", "scan_en")),
    ("adc_capture_no_scan", ADC_SRAM, SRAM_PORT, SRAM_PORT.replace(" && !scan_en", "")),
    ("adc_capture_no_reset", ADC_SRAM, SRAM_PORT, SRAM_PORT.replace(" && reset_n", "")),
    ("adc_capture_scan_inverted", ADC_SRAM, SRAM_PORT, SRAM_PORT.replace("!scan_en", "scan_en")),
]

# name, netlist case that kills it, edits as (file, text, replacement)
WIRING_MUTANTS = [
    ("gates_on_register", "check-memory-scan-bad, release 2.0's clock gates", [
        (REGFILE, ".enable      (macro_write_enable),", ".enable      (write_enable_q),"),
        (REGFILE, ".enable      (macro_read_enable),", ".enable      (read_enable_q),"),
        (CODE_SRAM, ".enable      (macro_enable),", ".enable      (enable_q),"),
        (ADC_SRAM, ".enable      (macro_enable),", ".enable      (enable_q),"),
    ]),
    ("pins_on_register", "check-memory-scan-bad, release 2.0's enable pins", [
        (REGFILE, ".wen_in    (macro_write_enable),", ".wen_in    (write_enable_q),"),
        (REGFILE, ".ren_in    (macro_read_enable),", ".ren_in    (read_enable_q),"),
        (CODE_SRAM, ".ce_in   (macro_enable),", ".ce_in   (enable_q),"),
        (ADC_SRAM, ".ce_in   (macro_enable),", ".ce_in   (enable_q),"),
    ]),
]

# the second SRAM of each pair, named by its enable, which no other instance has
HIGH_CODE = "      .scan_en    (scan_en),\n      .enable     ((capture_write && capture_high)"
HIGH_ADC = "      .scan_en    (scan_en),\n      .enable     ((adc_write && adc_high)"
HIGH_RESET = "      .reset_n    (engine_reset_n),\n"
HIGH_HALF_MUTANTS = [
    ("second_code_capture_no_scan", TOP, HIGH_CODE, HIGH_CODE.replace("(scan_en)", "(1'b0)")),
    ("second_code_capture_no_reset", TOP, HIGH_RESET + HIGH_CODE,
     HIGH_RESET.replace("(engine_reset_n)", "(1'b1)") + HIGH_CODE),
    ("second_adc_capture_no_scan", TOP, HIGH_ADC, HIGH_ADC.replace("(scan_en)", "(1'b0)")),
    ("second_adc_capture_no_reset", TOP, HIGH_RESET + HIGH_ADC,
     HIGH_RESET.replace("(engine_reset_n)", "(1'b1)") + HIGH_ADC),
]

# name, edits, netlist case or None for a mutant the bench must catch
MUTANTS = [(name, [(path, text, replacement)], None) for name, path, text, replacement in TERM_MUTANTS] + \
    [(name, edits, case) for name, case, edits in WIRING_MUTANTS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="scratch folder, emptied first")
    parser.add_argument("--only", nargs="*", help="mutant names")
    parser.add_argument("--top", default="dpd_top", choices=("dpd_top", "dpd_top_c512"), help="the product")
    args = parser.parse_args()
    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    survivors = []
    left = []
    mutants = MUTANTS
    if args.top == "dpd_top_c512":
        mutants = mutants + [(name, [(path, text, replacement)], None) for name, path, text, replacement in HIGH_HALF_MUTANTS]
    chosen = [m for m in mutants if not args.only or m[0] in args.only]
    for name, edits, case in chosen:
        root = os.path.join(args.out, name)
        shutil.copytree(os.path.join(project, "rtl"), os.path.join(root, "rtl"))
        missing = []
        for path, text, replacement in edits:
            target = os.path.join(root, path)
            source = open(target).read()
            if source.count(text) != 1:
                missing.append(path)
                continue
            open(target, "w").write(source.replace(text, replacement))
        if missing:
            print(f"FAIL memory mutant {name}: a line to change is not in {' '.join(missing)} exactly once")
            survivors.append(name)
            continue
        start = time.time()
        result = subprocess.run(["make", "-s", "memory-test", f"TOP={args.top}", f"MEMORY_RTL_ROOT={root}",
                                 f"MEMORY_TEST_DIR={os.path.join(root, 'bench')}"],
                                cwd=project, capture_output=True, text=True)
        with open(os.path.join(root, "bench.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        failed_runs = [line.split()[3].rstrip(":") for line in result.stdout.splitlines()
                       if line.startswith("FAIL memory bench ") and len(line.split()) > 3]
        ran = any(line.startswith(("PASS memory bench ", "FAIL memory bench ")) for line in result.stdout.splitlines())
        seconds = time.time() - start
        if result.returncode != 0 and ran and failed_runs:
            print(f"PASS memory mutant {name}: caught by run {', '.join(failed_runs)} ({seconds:.0f} s)")
        elif not ran:
            print(f"FAIL memory mutant {name}: the bench did not run, see {root}/bench.log")
            survivors.append(name)
        elif case:
            print(f"INFO memory mutant {name}: survived every run, as the contents do not change; "
                  f"killed on the final netlist by {case} ({seconds:.0f} s)")
            left.append(name)
        else:
            print(f"FAIL memory mutant {name}: survived every run ({seconds:.0f} s)")
            survivors.append(name)

    caught = len(chosen) - len(survivors) - len(left)
    covered = f", {len(left)} left to the memory scan check on the final netlist: {' '.join(left)}" if left else ""
    if survivors:
        print(f"FAIL memory mutants: {len(survivors)} of {len(chosen)} not caught: {' '.join(survivors)}{covered}")
        return 1
    print(f"PASS memory mutants: {caught} of {len(chosen)} caught{covered}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
