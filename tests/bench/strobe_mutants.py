#!/usr/bin/env python3
"""Apply each hand-written mutant of release 2.2's strobe terms to a copy of the RTL and run the strobe bench on it."""

import argparse
import os
import shutil
import subprocess
import sys
import time

SWAP = "rtl/top/dpd_swap_control.sv"
TOP = "rtl/top/dpd_top.sv"
SLAVE = "rtl/top/dpd_ahb_slave.sv"
ACCEPT = "assign accept = sampled && !window_running && !load_running && !capture_running;"

# name, file, text, replacement
MUTANTS = [
    ("capture_term_dropped", SWAP, ACCEPT, ACCEPT.replace(" && !capture_running", "")),
    ("capture_term_inverted", SWAP, ACCEPT, ACCEPT.replace("!capture_running", "capture_running")),
    ("capture_term_on_code_writes", TOP, "(loader_running),\n    .capture_running (capture_enable),",
     "(loader_running),\n    .capture_running (capture_write),"),
    ("capture_drops_not_counted", SWAP, "assign drop = sampled && !accept;",
     "assign drop = sampled && (window_running || load_running);"),
    ("id_version_0x02", SLAVE, "7'h03, 8'(NUM_NONLINEAR)", "7'h02, 8'(NUM_NONLINEAR)"),
]


def run(project, root, out):
    result = subprocess.run(["make", "-s", "strobe-test", f"STROBE_RTL_ROOT={root}", f"STROBE_TEST_DIR={out}"],
                            cwd=project, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    ran = any(line.startswith(("PASS strobe bench", "FAIL strobe bench")) for line in lines)
    with open(os.path.join(out, "make.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return ran, result.returncode == 0, [line.strip() for line in lines if line.strip().startswith("BENCH FAIL")]


def main():
    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="scratch folder, emptied first")
    parser.add_argument("--source", default=project, help="checkout whose rtl/ is mutated, this one by default")
    args = parser.parse_args()
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    # the unchanged copy must pass, or no mutant result means anything
    base = os.path.join(args.out, "none")
    os.makedirs(base)
    ran, passed, _ = run(project, os.path.abspath(args.source), base)
    if not (ran and passed):
        print(f"FAIL strobe mutants: the bench does not pass on the unchanged RTL, see {base}/make.log")
        return 1

    survivors = []
    for name, path, text, replacement in MUTANTS:
        root = os.path.join(args.out, name)
        shutil.copytree(os.path.join(args.source, "rtl"), os.path.join(root, "rtl"))
        target = os.path.join(root, path)
        source = open(target).read()
        if source.count(text) != 1:
            print(f"FAIL strobe mutant {name}: the line to change is not in {path} exactly once")
            survivors.append(name)
            continue
        open(target, "w").write(source.replace(text, replacement))
        start = time.time()
        ran, passed, failures = run(project, os.path.abspath(root), root)
        seconds = time.time() - start
        if not ran:
            print(f"FAIL strobe mutant {name}: the bench did not run, see {root}/make.log")
            survivors.append(name)
        elif passed:
            print(f"FAIL strobe mutant {name}: survived ({seconds:.0f} s)")
            survivors.append(name)
        else:
            print(f"PASS strobe mutant {name}: caught ({seconds:.0f} s), {failures[0] if failures else 'see make.log'}")

    if survivors:
        print(f"FAIL strobe mutants: {len(survivors)} of {len(MUTANTS)} not caught: {' '.join(survivors)}")
        return 1
    print(f"PASS strobe mutants: {len(MUTANTS)} of {len(MUTANTS)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
