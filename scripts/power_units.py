#!/usr/bin/env python3
# ==============================================================================
# power_units.py
# Flip-flop power by unit from the sign-off's instance table
# ==============================================================================

import argparse
import re
import sys

# Unit, and the instance-name prefixes that belong to it, first match wins
UNITS = [
    ("MAC array",                       [r"u_solver\.u_mac_array\."]),
    ("Work arrays Q and P",             [r"u_solver\.u_array_[qp]\."]),
    ("Sequencer",                       [r"u_solver\.u_seq\."]),
    ("Sequencer stages in the solver",  [r"u_solver\.slot_access", r"u_solver\.slot_operand"]),
    ("Solver operand stage and others", [r"u_solver\."]),
    ("FIR lanes and combiner",          [r"u_fir\."]),
    ("Chip buffer, tap store, ingest",  [r"u_chip_buffer\.", r"u_tap_store\.", r"u_ingest\."]),
    ("Spare flip-flops",                [r"spare_"]),
    ("Others",                          [r""]),
]

parser = argparse.ArgumentParser()
parser.add_argument("table", help="instance power table of the sign-off's power check")
parser.add_argument("--report", help="the sign-off's report, for the power by group")
args = parser.parse_args()

# Groups as the power check gives them
GROUPS = [
    ("Clock network", "clock_power_mw"),
    ("Sequential",    "sequential_power_mw"),
    ("Combinational", "combinational_power_mw"),
    ("Macros",        "macro_power_mw"),
    ("Total",         "power_mw"),
]
if args.report:
    import json
    with open(args.report) as channel:
        figures = json.load(channel)["figures"]
    missing = [key for _, key in GROUPS if key not in figures]
    if missing:
        sys.exit(f"POWER UNITS FAIL: {args.report} has no figure {', '.join(missing)}")
    print(f"{'Group':34s} {'Power (mW)':>22s}")
    for group, key in GROUPS:
        print(f"{group:34s} {figures[key]:22.2f}")
    print(f"{'Leakage':34s} {figures['leakage_power_mw']:22.2f}")
    print()

flops = {name: [0, 0.0] for name, _ in UNITS}
with open(args.table) as channel:
    header = channel.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        sys.exit(f"POWER UNITS FAIL: {args.table} is not an instance power table")
    for number, line in enumerate(channel, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            sys.exit(f"POWER UNITS FAIL: line {number} of {args.table} cannot be read")
        name, cell = fields[0], fields[1]
        if not re.match(r"sg13g2_s?dfr", cell):
            continue
        for unit, patterns in UNITS:
            if any(re.match(pattern, name) for pattern in patterns):
                flops[unit][0] += 1
                flops[unit][1] += float(fields[-1])
                break

total_count = sum(count for count, _ in flops.values())
if total_count == 0:
    sys.exit("POWER UNITS FAIL: no flip-flop in the table")

print(f"{'Unit':34s} {'Flip-flops':>10s} {'Power (mW)':>11s}")
for unit, _ in UNITS:
    count, watts = flops[unit]
    print(f"{unit:34s} {count:10d} {1000 * watts:11.2f}")
print(f"{'All':34s} {total_count:10d} {1000 * sum(w for _, w in flops.values()):11.2f}")
