#!/usr/bin/env python3
# ==============================================================================
# register_arrival_compare.py
# Clock arrival of listed registers beside an earlier release's
# ==============================================================================

import argparse
import math
import re
import sys

TITLE = re.compile(r"^# Register clock arrivals, corner (\S+), wires (.+?), database (\S+)$")

WINDOWS = (25.0, 50.0)
LARGEST_LINES = 5
MISSING_LINES = 20


def read_registers(path):
    """Listed instance names in their order, each once."""
    names = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split("#", 1)[0].split()
            if len(fields) > 1:
                raise ValueError(f"{path}:{number}: one instance name expected, '{line.strip()}' read")
            names.extend(fields)
    if not names:
        raise ValueError(f"{path} lists no register")
    return list(dict.fromkeys(names))


def read_arrivals(path, corner):
    """Clock and arrival in ns by register, and the database timed."""
    with open(path) as report:
        lines = report.read().split("\n")
    title = TITLE.match(lines[0])
    if title is None:
        raise ValueError(f"{path}: no register arrival title")
    if title.group(1) != corner:
        raise ValueError(f"{path} gives corner {title.group(1)}, not {corner}")
    if title.group(2) != f"from ceq_{corner}.spef":
        raise ValueError(f"{path}: wires {title.group(2)}, not the routed parasitics of corner {corner}")

    arrivals = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 3 or not fields[0] or not fields[1]:
                raise ValueError
            instance, clock, arrival = fields[0], fields[1], float(fields[2])
            if not math.isfinite(arrival):
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: line not read: {line}") from None
        if instance in arrivals:
            raise ValueError(f"{path}:{number}: register {instance} is given twice")
        arrivals[instance] = (clock, arrival)
    if not arrivals:
        raise ValueError(f"{path} gives no register")
    return arrivals, title.group(3)


def main():
    parser = argparse.ArgumentParser(description="Compare the clock arrival of listed registers with a reference.")
    parser.add_argument("--registers", required=True, metavar="FILE", help="instance names, one a line")
    parser.add_argument("--reference", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"),
                        help="register arrivals of the reference at one corner")
    parser.add_argument("--measured", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"),
                        help="register arrivals under test at one corner")
    arguments = parser.parse_args()

    problems = []
    try:
        registers = read_registers(arguments.registers)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"register_arrivals: {error}")
        print("REGISTER ARRIVALS FAIL: no register list read")
        return 1

    # Files by corner
    corners = list(dict.fromkeys(corner for corner, _ in arguments.reference + arguments.measured))
    files = {}
    for side, pairs in (("reference", arguments.reference), ("measured", arguments.measured)):
        for corner, path in pairs:
            if (corner, side) in files:
                problems.append(f"two {side} files at corner {corner}")
            files[(corner, side)] = path

    # Differences by corner
    compared = {}
    for corner in corners:
        sides = {}
        for side in ("reference", "measured"):
            if (corner, side) not in files:
                problems.append(f"no {side} file at corner {corner}")
                continue
            try:
                sides[side] = read_arrivals(files[(corner, side)], corner)
            except (OSError, UnicodeDecodeError, ValueError) as error:
                problems.append(str(error))
        if len(sides) < 2:
            continue
        (reference, reference_database), (measured, measured_database) = sides["reference"], sides["measured"]
        rows = []
        missing = []
        for name in registers:
            where = [side for side, arrivals in (("reference", reference), ("measured", measured))
                     if name not in arrivals]
            if where:
                missing.append((name, f"{' and '.join(where)} {'file' if len(where) == 1 else 'files'}"))
                continue
            reference_clock, before = reference[name]
            measured_clock, after = measured[name]
            clock = measured_clock if measured_clock == reference_clock else f"{reference_clock} to {measured_clock}"
            rows.append((name, clock, before, after, round((after - before) * 1000, 1),
                         measured_clock != reference_clock))
        compared[corner] = (rows, missing, reference_database, measured_database)

    # Summary by corner
    print(f"Register clock arrivals, measured less reference, {len(registers)} listed registers")
    for corner, (_, _, reference_database, measured_database) in compared.items():
        print(f"{corner}: reference {reference_database}, measured {measured_database}")
    print(f"{'corner':<7}  {'found':>5}  {'missing':>7}  {'min (ps)':>9}  {'mean (ps)':>9}  {'max (ps)':>9}  "
          f"{'within 25 ps':>12}  {'within 50 ps':>12}  {'other clock':>11}")
    for corner, (rows, missing, _, _) in compared.items():
        differences = [row[4] for row in rows]
        within = [sum(abs(difference) <= window for difference in differences) for window in WINDOWS]
        changed = sum(row[5] for row in rows)
        if differences:
            least, mean, most = min(differences), sum(differences) / len(differences), max(differences)
            print(f"{corner:<7}  {len(rows):>5}  {len(missing):>7}  {least:>+9.1f}  {mean:>+9.1f}  {most:>+9.1f}  "
                  f"{within[0]:>12}  {within[1]:>12}  {changed:>11}")
        else:
            print(f"{corner:<7}  {0:>5}  {len(missing):>7}  {'-':>9}  {'-':>9}  {'-':>9}  {0:>12}  {0:>12}  {0:>11}")

    # Largest differences
    for corner, (rows, _, _, _) in compared.items():
        largest = sorted(rows, key=lambda row: -abs(row[4]))[:LARGEST_LINES]
        if not largest:
            continue
        if largest[0][4] == 0:
            print(f"Largest differences at {corner}: none, every register found has the reference arrival")
            continue
        width = max(len("register"), *(len(row[0]) for row in largest))
        clock_width = max(len("clock"), *(len(row[1]) for row in largest))
        print(f"Largest differences at {corner}")
        print(f"{'register':<{width}}  {'clock':<{clock_width}}  {'reference (ns)':>14}  {'measured (ns)':>13}  "
              f"{'difference (ps)':>15}")
        for name, clock, before, after, difference, _ in largest:
            print(f"{name:<{width}}  {clock:<{clock_width}}  {before:>14.4f}  {after:>13.4f}  {difference:>+15.1f}")

    # Missing registers
    missing_names = set()
    for corner, (_, missing, _, _) in compared.items():
        for name, where in missing[:MISSING_LINES]:
            print(f"register_arrivals: {corner}: {name} missing from the {where}")
        if len(missing) > MISSING_LINES:
            print(f"register_arrivals: {corner}: {len(missing) - MISSING_LINES} more missing registers not shown")
        missing_names.update(name for name, _ in missing)
    missing_count = len(missing_names)
    for problem in problems:
        print(f"register_arrivals: {problem}")

    names = ", ".join(corners)
    if problems or missing_count:
        print(f"REGISTER ARRIVALS FAIL: {missing_count} of {len(registers)} listed registers missing and "
              f"{len(problems)} arrival {'file' if len(problems) == 1 else 'files'} not read at {names}")
        return 1
    largest = max(((abs(row[4]), row[4], row[0], corner) for corner, (rows, _, _, _) in compared.items()
                   for row in rows), default=None)
    summary = "every arrival equal to the reference" if largest[0] == 0 else \
        f"largest difference {largest[1]:+.1f} ps on {largest[2]} at {largest[3]}"
    print(f"REGISTER ARRIVALS DONE: {len(registers)} listed registers at {names}, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
