#!/usr/bin/env python3
"""Apply each hand-written mutant of the memory wrappers to a copy of rtl/ and run the memory bench on it."""

import argparse
import os
import shutil
import subprocess
import sys
import time

REGFILE = "rtl/common/dpd_regfile_128x64.sv"
CODE_SRAM = "rtl/common/dpd_sram_256x256.sv"
ADC_SRAM = "rtl/common/dpd_sram_256x64.sv"

WRITE_PORT = "assign macro_write_enable = write_enable_q && write_reset_n && !scan_en;"
READ_PORT = "assign macro_read_enable = read_enable_q && read_reset_n && !scan_en;"
SRAM_PORT = "assign macro_enable = enable_q && reset_n && !scan_en;"

# name, file, text, replacement
MUTANTS = [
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="scratch folder, emptied first")
    parser.add_argument("--only", nargs="*", help="mutant names")
    args = parser.parse_args()
    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    survivors = []
    chosen = [m for m in MUTANTS if not args.only or m[0] in args.only]
    for name, path, text, replacement in chosen:
        root = os.path.join(args.out, name)
        shutil.copytree(os.path.join(project, "rtl"), os.path.join(root, "rtl"))
        target = os.path.join(root, path)
        source = open(target).read()
        if source.count(text) != 1:
            print(f"FAIL memory mutant {name}: the line to change is not in {path} exactly once")
            survivors.append(name)
            continue
        open(target, "w").write(source.replace(text, replacement))
        start = time.time()
        result = subprocess.run(["make", "-s", "memory-test", f"MEMORY_RTL_ROOT={root}",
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
        else:
            print(f"FAIL memory mutant {name}: survived every run ({seconds:.0f} s)")
            survivors.append(name)

    if survivors:
        print(f"FAIL memory mutants: {len(survivors)} of {len(chosen)} not caught: {' '.join(survivors)}")
        return 1
    print(f"PASS memory mutants: {len(chosen)} of {len(chosen)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
