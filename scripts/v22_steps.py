#!/usr/bin/env python3
# ==============================================================================
# v22_steps.py
# Figures of each step of release 2.2's change
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

INTERFACES = ("smp", "pe", "chp", "apb", "clock and reset", "scan")
INTERFACE_ROW = re.compile(r"^(smp|pe|chp|apb|clock and reset|scan|other)\s+(\d+)\s+(\S+)\s+(.*?)\s{2,}(\S+)(?:\s+(.*))?$")
MODELS_VERDICT = re.compile(r"^MODELS (PASS|FAIL)(?:: (\d+) miss)?")
PIN_ROW = re.compile(r"^(slow|typical|fast)\s+capacitance\s+([\d.]+)\s+([\d.]+)\s+\S+$")
REGISTER_ROW = re.compile(r"^(slow|fast)\s+(\d+)\s+(\d+)\s+([-+\d.]+)\s+([-+\d.]+)\s+([-+\d.]+)\s+(\d+)\s+(\d+)\s+\d+$")
ARRIVAL_ROW = re.compile(r"^(clk|pclk)\s+(slow|fast)\s+\d+\s+[\d.]+\s+([\d.]+)\s+([-+\d]+)\s+\S+$")
STEP_LINE = re.compile(r"^eco: \S+: (\d+) cells moved, (\d+) resized, (\d+) nets routed again$")
VIOLATIONS = re.compile(r"Number of violations = (\d+)\.")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("steps", nargs="+")
args = parser.parse_args()

build = pathlib.Path(args.build)
problems = []


def lines(path):
    if not path.exists():
        problems.append(f"{path} is missing")
        return []
    return path.read_text().splitlines()


def cell_count(path):
    if not path.exists():
        problems.append(f"{path} is missing")
        return None
    count = 0
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match and not match.group(2).startswith("sg13g2_fill") and not match.group(2).startswith("sg13g2_decap"):
                count += 1
    return count


rows = []
interfaces = {}
previous = cell_count(build.parent / "v21" / "final.def")
for step in args.steps:
    judge = build / "judge" / step
    row = {"step": step}

    report = pathlib.Path(args.signoff) / f"v22-{step}" / "report.json"
    figures = json.loads(report.read_text())["figures"] if report.exists() else {}
    if not figures:
        problems.append(f"{report} is missing")
    row["setup"] = figures.get("setup_slack_func_slow_1p08V_125C_ns")
    row["hold_func"] = figures.get("hold_slack_func_fast_1p32V_m40C_ns")
    row["hold_shift"] = figures.get("hold_slack_shift_fast_1p32V_m40C_ns")

    row["misses"] = None
    interfaces[step] = {}
    for line in lines(judge / "models.txt"):
        match = INTERFACE_ROW.match(line)
        if match:
            name, misses, arc, arc_where, capacitance, capacitance_where = match.groups()
            interfaces[step][name] = (int(misses), arc, arc_where, capacitance, capacitance_where or "")
        match = MODELS_VERDICT.match(line)
        if match:
            row["misses"] = int(match.group(2) or 0)
        match = PIN_ROW.match(line)
        if match and match.group(1) == "slow":
            row["pe_last"] = float(match.group(3))
    for name in INTERFACES:
        if name not in interfaces[step]:
            problems.append(f"{judge / 'models.txt'}: no row of interface {name}")

    for line in lines(judge / "registers.txt"):
        match = REGISTER_ROW.match(line)
        if match:
            row[f"registers_{match.group(1)}"] = (float(match.group(4)), float(match.group(6)), int(match.group(8)))
    for line in lines(judge / "arrivals.txt"):
        match = ARRIVAL_ROW.match(line)
        if match:
            row[f"{match.group(1)}_{match.group(2)}"] = int(match.group(4))

    for line in lines(build / "steps" / f"{step}.log"):
        match = STEP_LINE.match(line)
        if match:
            row["moved"], row["resized"], row["nets"] = (int(value) for value in match.groups())
        match = VIOLATIONS.search(line)
        if match:
            row["violations"] = int(match.group(1))
    count = cell_count(build / "steps" / f"{step}.def")
    row["added"] = None if count is None or previous is None else count - previous
    previous = count
    rows.append(row)


def text(value, form="{}"):
    return "-" if value is None else form.format(value)


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

print("Figures of each step, from its routed database (setup at the slow corner,")
print("hold at the fast corner, arrivals against release 2.0's in ps).")
print()
header = ("Step", "Misses", "smp", "pe", "chp", "apb", "clock", "scan", "pe_last pF", "Registers slow",
          "Within 50", "clk s/f", "pclk s/f", "Setup", "Hold func", "Hold shift", "Added", "Moved", "Nets",
          "DRC")
table = []
for row in rows:
    registers = row.get("registers_slow")
    table.append((
        row["step"], text(row["misses"]),
        *(text(interfaces[row["step"]].get(name, (None,))[0]) for name in INTERFACES),
        text(row.get("pe_last"), "{:.4f}"),
        "-" if registers is None else f"{registers[0]:+.0f} to {registers[1]:+.0f}",
        "-" if registers is None else str(registers[2]),
        f"{text(row.get('clk_slow'), '{:+d}')}/{text(row.get('clk_fast'), '{:+d}')}",
        f"{text(row.get('pclk_slow'), '{:+d}')}/{text(row.get('pclk_fast'), '{:+d}')}",
        text(row["setup"], "{:.3f}"), text(row["hold_func"], "{:.3f}"), text(row["hold_shift"], "{:.3f}"),
        text(row["added"]), text(row.get("moved")), text(row.get("nets")), text(row.get("violations"))))
widths = [max(len(str(cell)) for cell in column) for column in zip(header, *table)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
print(rule)
for cells in table:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
print(rule)
print()

print("Largest arc (ps) and pin capacitance (%) difference by interface after each step.")
print()
header = ("Step",) + INTERFACES
table = []
for row in rows:
    cells = [row["step"]]
    for name in INTERFACES:
        entry = interfaces[row["step"]].get(name)
        cells.append("-" if entry is None else f"{entry[1]} / {entry[3]}")
    table.append(cells)
widths = [max(len(str(cell)) for cell in column) for column in zip(header, *table)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
print(rule)
for cells in table:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip())
print(rule)

if problems:
    for problem in problems:
        print(f"v22_steps: {problem}", file=sys.stderr)
    print(f"V22 STEPS FAIL: {len(problems)} inputs missing or not read", file=sys.stderr)
    sys.exit(1)
