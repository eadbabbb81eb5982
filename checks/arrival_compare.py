#!/usr/bin/env python3
# ==============================================================================
# arrival_compare.py
# Mean register clock arrivals held to an earlier release's
# ==============================================================================

import argparse
import re
import sys

TITLE = re.compile(r"^Clock insertion delay and skew, corner (\S+), wires (.+?), \d+ clock drivers$")
ROW = re.compile(r"^(\S+)\s+(registers|SRAMs|all)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$")
HEADING = re.compile(r"^clock\s+sinks\s+count\s+")


def read_report(path, corner):
    """Mean register arrival and register count by clock, in ns."""
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if not lines:
        raise ValueError(f"{path} is empty")
    title = TITLE.match(lines[0])
    if title is None:
        raise ValueError(f"{path}: no clock report title")
    if title.group(1) != corner:
        raise ValueError(f"{path} is a report of corner {title.group(1)}, not {corner}")
    if title.group(2) != f"from ceq_{corner}.spef":
        raise ValueError(f"{path}: wires {title.group(2)}, not the routed parasitics of corner {corner}")
    arrivals = {}
    for line in lines[1:]:
        if HEADING.match(line):
            continue
        row = ROW.match(line)
        if row is None:
            raise ValueError(f"{path}: line not read: {line}")
        clock, kind, count, _, mean, _, _ = row.groups()
        if kind == "registers":
            arrivals[clock] = (float(mean), int(count))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Compare mean register clock arrivals with reference figures.")
    parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="clock report of one corner")
    parser.add_argument("--reference", nargs="+", required=True, metavar="CLOCK:CORNER:NS",
                        help="reference mean register arrival")
    parser.add_argument("--tolerance", type=float, default=0.050, help="ns")
    arguments = parser.parse_args()

    reference = {}
    for figure in arguments.reference:
        parts = figure.split(":")
        try:
            clock, corner, value = parts[0], parts[1], float(parts[2])
        except (IndexError, ValueError):
            print(f"ARRIVALS FAIL: reference figure {figure} is not CLOCK:CORNER:NS")
            return 1
        reference[(clock, corner)] = value

    measured = {}
    problems = []
    reports = dict(arguments.report)
    for corner in sorted({corner for _, corner in reference}):
        if corner not in reports:
            problems.append(f"no clock report of corner {corner}")
            continue
        try:
            for clock, figure in read_report(reports[corner], corner).items():
                measured[(clock, corner)] = figure
        except (OSError, ValueError) as error:
            problems.append(str(error))

    print(f"Mean register clock arrival against the reference, within {arguments.tolerance * 1000:.0f} ps")
    print(f"{'clock':<6} {'corner':<7} {'registers':>9} {'reference (ns)':>14} {'measured (ns)':>13} "
          f"{'difference (ps)':>15}  result")
    largest = None
    misses = 0
    for key in list(reference) + sorted(set(measured) - set(reference)):
        clock, corner = key
        if key not in measured:
            misses += 1
            print(f"{clock:<6} {corner:<7} {'-':>9} {reference[key]:>14.3f} {'-':>13} {'-':>15}  missing")
            continue
        mean, count = measured[key]
        if key not in reference:
            misses += 1
            print(f"{clock:<6} {corner:<7} {count:>9} {'-':>14} {mean:>13.3f} {'-':>15}  no reference")
            continue
        difference = mean - reference[key]
        within = abs(difference) <= arguments.tolerance + 5e-7
        misses += not within
        if largest is None or abs(difference) > abs(largest[0]):
            largest = (difference, clock, corner)
        print(f"{clock:<6} {corner:<7} {count:>9} {reference[key]:>14.3f} {mean:>13.3f} {difference * 1000:>+15.0f}  "
              f"{'within' if within else 'miss'}")
    for problem in problems:
        print(f"arrivals: {problem}")

    summary = "no figure measured" if largest is None else \
        f"largest difference {largest[0] * 1000:+.0f} ps on {largest[1]} at {largest[2]}"
    if misses or problems:
        print(f"ARRIVALS FAIL: {misses} of {len(set(reference) | set(measured))} figures missing or outside "
              f"{arguments.tolerance * 1000:.0f} ps, {summary}")
        return 1
    print(f"ARRIVALS PASS: {len(reference)} mean register arrivals within {arguments.tolerance * 1000:.0f} ps "
          f"of the reference, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
