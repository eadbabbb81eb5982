#!/usr/bin/env python3
# =============================================================================
# stage_table.py
# Table of register-stage activity from a workload log
# =============================================================================

import argparse
import re
import sys

ROW = re.compile(r"^STAGE (\S+) (.+?) (\d+) (\d+) (\d+) (\d+)$")

# Monitor instance paths to unit names, first match wins
UNITS = [
    (r"\.g_unit\[(\d)\]\.u_cmac\.", "MAC unit {0}"),
    (r"\.u_seq\.", "sequencer"),
    (r"\.u_array_q\.", "work array Q"),
    (r"\.u_array_p\.", "work array P"),
    (r"\.u_solver\.u_stage_monitor\.", "solver"),
    (r"\.u_fir\.", "FIR lanes and combiner"),
    (r"\.u_chip_buffer\.", "chip buffer"),
    (r"\.u_tap_store\.", "tap store"),
    (r"\.u_ingest\.", "ingest"),
]


ENGINE_UNITS = ["MAC unit 0", "MAC unit 1", "sequencer", "work array Q", "work array P", "solver"]


def unit_of(path):
    for pattern, name in UNITS:
        match = re.search(pattern, path)
        if match:
            return name.format(*match.groups())
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="simulator log of the workload run")
    parser.add_argument("--rows", type=int, required=True, help="number of stage rows the monitors print")
    parser.add_argument("--out", help="file that takes the table")
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        lines = handle.read().splitlines()

    failures = []
    if "BENCH PASS" not in lines:
        failures.append("the workload run did not end with BENCH PASS")

    rows = []
    for line in lines:
        if not line.startswith("STAGE "):
            continue
        match = ROW.match(line)
        if not match:
            failures.append("unread line: %s" % line)
            continue
        path, stage, flops, cycles, idle, clocked_idle = match.groups()
        unit = unit_of(path)
        if unit is None:
            failures.append("no unit for %s" % path)
            continue
        rows.append((unit, stage, int(flops), int(cycles), int(idle), int(clocked_idle)))

    if len(rows) != arguments.rows:
        failures.append("%d stage rows, %d expected" % (len(rows), arguments.rows))
    for unit, stage, flops, cycles, idle, clocked_idle in rows:
        if flops == 0 or cycles == 0:
            failures.append("%s %s: %d flip-flops in %d cycles" % (unit, stage, flops, cycles))

    # Every engine stage counts the same engine cycles, every bank the same
    # core cycles
    for in_engine in (True, False):
        counts = {row[3] for row in rows if (row[0] in ENGINE_UNITS) == in_engine}
        if len(counts) > 1:
            failures.append("cycle counts differ between rows: %s" % sorted(counts))
    if failures:
        for failure in failures:
            print("stage_table: %s" % failure)
        print("STAGE TABLE FAIL")
        return 1

    order = [name for _, name in UNITS]
    rows.sort(key=lambda row: (order.index(re.sub(r"\d+$", "{0}", row[0])), row[0]))

    header = ("Unit", "Stage", "Flip-flops", "Cycles", "No new load", "Share", "Clocked without load", "Share")
    table = [header]
    for unit, stage, flops, cycles, idle, clocked_idle in rows:
        table.append((unit, stage, str(flops), str(cycles), str(idle), "%.1f %%" % (100.0 * idle / cycles),
                      str(clocked_idle), "%.1f %%" % (100.0 * clocked_idle / cycles)))

    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    text = []
    for index, row in enumerate(table):
        cells = [row[column].ljust(widths[column]) if column < 2 else row[column].rjust(widths[column])
                 for column in range(len(header))]
        text.append("  ".join(cells).rstrip())
        if index == 0:
            text.append("  ".join("-" * width for width in widths))
    text.append("")
    text.append("Cycles are engine clock cycles in the engine's units and core clock cycles elsewhere, out of")
    text.append("reset. A slot stage takes something new when a non-empty slot arrives, a read register in the")
    text.append("clock after a read of its macro, and a select register when its read index changes.")
    text.append("")
    for group, in_engine in (("engine", True), ("core", False)):
        chosen = [row for row in rows if (row[0] in ENGINE_UNITS) == in_engine]
        cycles = sum(row[2] * row[3] for row in chosen)
        idle = sum(row[2] * row[4] for row in chosen)
        clocked_idle = sum(row[2] * row[5] for row in chosen)
        text.append("%-7s %5d flip-flops, flip-flop cycles with no new load %5.1f %%, clocked without load %5.1f %%"
                    % (group, sum(row[2] for row in chosen), 100.0 * idle / cycles, 100.0 * clocked_idle / cycles))
    output = "\n".join(text) + "\n"

    sys.stdout.write(output)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
