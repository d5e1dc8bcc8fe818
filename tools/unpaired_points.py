#!/usr/bin/env python3
"""Name the unpaired points of eqcheck's tile jobs and pass only spare flip-flops among them.

The counts come from each proof job's report (registers.unpaired, compare_points.one_sided), and the
names from the listing job, which runs the same netlist with no_guess and stops on the list of what it
would otherwise take on trust. A listed spare is a register of the placed netlist named spare_NN_dff,
NN being a group number below the grid's group count. Prints PASS and a summary, or a FAIL line for
each point or count that does not fit, and exits 0 or 1.
"""

import argparse
import json
import re
import sys

UNPAIRED = re.compile(r"register (.+) of the (golden|candidate) has no partner: (.+)")
PAIRED = re.compile(r".+ is paired with .+")
SPARE = re.compile(r"spare_(\d\d)_dff")
SIDES = ("golden", "candidate")


def load(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL {path}: {error}")


def listed_spare(side, name, groups):
    match = SPARE.fullmatch(name)
    return side == "candidate" and match is not None and int(match.group(1)) < groups


def listing_points(report, status, failures):
    if status == 0:
        return []
    reasons = report.get("reasons") or []
    if status != 2 or len(reasons) != 1 or reasons[0].get("code") != "guess":
        failures.append(f"listing job ended with exit {status}, not with its list: {report.get('why', '')}")
        return None
    points = []
    for text in reasons[0].get("objects", []):
        match = UNPAIRED.fullmatch(text)
        if match:
            points.append((match.group(2), match.group(1), match.group(3)))
        elif not PAIRED.fullmatch(text):
            failures.append(f"listing job: line not understood: {text}")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--listing", required=True, help="report of the no_guess job")
    parser.add_argument("--listing-status", required=True, type=int)
    parser.add_argument("--job", action="append", required=True, metavar="NAME=REPORT")
    parser.add_argument("--spare-groups", required=True, type=int)
    parser.add_argument("--table", required=True, help="where the list of points goes")
    args = parser.parse_args()

    failures = []
    points = listing_points(load(args.listing), args.listing_status, failures)
    if points is None:
        print("\n".join(f"FAIL {failure}" for failure in failures))
        return 1

    # counts of each proof job against the names listed
    listed = {side: sum(1 for point in points if point[0] == side) for side in SIDES}
    for job in args.job:
        name, _, path = job.partition("=")
        report = load(path)
        counts = (report.get("registers") or {}).get("unpaired")
        designs = report.get("designs") or []
        if not (isinstance(counts, list) and len(counts) == 2 and len(designs) == 2):
            failures.append(f"{name}: the report gives no unpaired register counts")
            continue
        for index, side in enumerate(SIDES):
            one_sided = designs[index].get("compare_points", {}).get("one_sided")
            if counts[index] != listed[side]:
                failures.append(f"{name}: {counts[index]} unpaired registers of the {side}, "
                                f"of which the listing job names {listed[side]}")
            if one_sided != counts[index]:
                failures.append(f"{name}: {one_sided} one-sided compare points of the {side} "
                                f"against {counts[index]} unpaired registers")

    # each named point against the rule
    spares = []
    with open(args.table, "w") as table:
        table.write(f"{'point':<40} {'design':<10} {'verdict':<20} reason\n")
        for side, name, reason in sorted(points, key=lambda point: (point[0], point[1])):
            spare = listed_spare(side, name, args.spare_groups)
            verdict = "listed spare" if spare else "not a listed spare"
            table.write(f"{name:<40} {side:<10} {verdict:<20} {reason}\n")
            if spare:
                spares.append((name, reason))
            else:
                failures.append(f"unpaired point {name} of the {side} is not a listed spare ({reason})")

    if failures:
        print("\n".join(f"FAIL {failure}" for failure in failures))
        return 1
    if not spares:
        print("PASS no unpaired points")
        return 0
    names = sorted(name for name, _ in spares)
    reasons = sorted({reason for _, reason in spares})
    print(f"PASS {len(spares)} unpaired points, all spare flip-flops of the spare groups")
    print(f"unpaired: {names[0]} to {names[-1]} of the placed netlist, each: {'; '.join(reasons)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
