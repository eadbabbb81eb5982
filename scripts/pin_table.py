#!/usr/bin/env python3
# ==============================================================================
# pin_table.py
# Signal pin positions of two routed DEFs, as reStructuredText
# ==============================================================================

import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

# Groups in the order of the edges, west, north, east and south, each a list
# of port patterns
GROUPS = [
    ("``smp_*``", ["smp_*"]),
    ("``pe_*``", ["pe_*"]),
    ("``chp_*``", ["chp_*"]),
    ("``clk``, ``pclk``, ``rst_n``, ``presetn``", ["clk", "pclk", "rst_n", "presetn"]),
    ("``scan_*``", ["scan_*"]),
    ("``apb_*``", ["apb_*"]),
]

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Pin:
    def __init__(self, name):
        self.name = name
        self.special = False
        self.layer = None
        self.box = None
        self.at = None
        self.orient = None


def read_def(path):
    scale = None
    die = None
    pins = {}
    pin = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                match = UNITS.match(line)
                if match:
                    scale = int(match.group(1))
                match = DIE.match(line)
                if match:
                    die = [int(value) for value in match.groups()]
                if line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break

            match = PIN.match(line)
            if match:
                pin = Pin(match.group(1))
                pin.special = "+ SPECIAL" in match.group(2)
                pins[pin.name] = pin
            match = LAYER.search(line)
            if match and pin.layer is None:
                pin.layer = match.group(1)
                pin.box = [int(value) for value in match.groups()[1:]]
            match = PLACED.search(line)
            if match:
                pin.at = (int(match.group(1)), int(match.group(2)))
                pin.orient = match.group(3)

    if scale is None or die is None or not pins:
        sys.exit(f"pin_table: {path} has no units, die area or pins")

    signals = {}
    for name, pin in pins.items():
        if pin.special:
            continue
        if pin.at is None or pin.box is None:
            sys.exit(f"pin_table: {path}: pin {name} is not placed")
        # Every pin of the flow's pin placer stands upright
        if pin.orient != "N":
            sys.exit(f"pin_table: {path}: pin {name} is turned {pin.orient}")
        x0, y0, x1, y1 = pin.box
        box = (pin.at[0] + x0, pin.at[1] + y0, pin.at[0] + x1, pin.at[1] + y1)
        signals[name] = {
            "layer": pin.layer,
            "edge": edge(box, die),
            "x": (box[0] + box[2]) / 2 / scale,
            "y": (box[1] + box[3]) / 2 / scale,
        }
    return signals, [value / scale for value in die]


def edge(box, die):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    return "inside"


def bit_order(name):
    match = BIT.match(name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def group_of(name):
    for index, (_, patterns) in enumerate(GROUPS):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return index
    return len(GROUPS)


def um(value):
    return f"{value:,.2f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def joined(values):
    distinct = []
    for value in values:
        if value not in distinct:
            distinct.append(value)
    return " to ".join(distinct)


# ------------------------------------------------------------------------------
# Group spans
# ------------------------------------------------------------------------------

def along(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def span(pins):
    positions = sorted(along(pin) for pin in pins)
    axis = "y" if pins[0]["edge"] in ("west", "east") else "x"
    return f"{axis} {um(positions[0])} to {um(positions[-1])}"


def pitch(pins):
    positions = sorted(along(pin) for pin in pins)
    steps = [upper - lower for lower, upper in zip(positions, positions[1:])]
    return min(steps) if steps else 0.0


def group_rows(names, old, new):
    rows = []
    for index, (label, _) in enumerate(GROUPS):
        members = [name for name in names if group_of(name) == index]
        if not members:
            continue
        old_pins = [old[name] for name in members]
        new_pins = [new[name] for name in members]
        old_pitch = pitch(old_pins)
        new_pitch = pitch(new_pins)
        least = f"{new_pitch:.2f}" if abs(old_pitch - new_pitch) < 0.005 else f"{old_pitch:.2f} to {new_pitch:.2f}"
        rows.append([
            label,
            joined([old_pins[0]["edge"], new_pins[0]["edge"]]),
            str(len(members)),
            joined([old_pins[0]["layer"], new_pins[0]["layer"]]),
            span(old_pins),
            span(new_pins),
            least,
        ])
    return rows


# ------------------------------------------------------------------------------
# Table file
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_def", help="routed DEF of release 1.2")
    parser.add_argument("new_def", help="routed DEF of release 2.0")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    old, old_die = read_def(arguments.old_def)
    new, new_die = read_def(arguments.new_def)

    if set(old) != set(new):
        only_old = sorted(set(old) - set(new))
        only_new = sorted(set(new) - set(old))
        sys.exit(f"pin_table: the ports differ, release 1.2 alone: {only_old}, release 2.0 alone: {only_new}")
    names = sorted(old, key=lambda name: (group_of(name), bit_order(name)))
    strays = [name for name in names if group_of(name) == len(GROUPS)]
    if strays:
        sys.exit(f"pin_table: no group for {strays}")

    pin_rows = []
    moved = 0
    kept_along = 0
    for name in names:
        before = old[name]
        after = new[name]
        if (before["x"], before["y"]) != (after["x"], after["y"]):
            moved += 1
        if before["edge"] == after["edge"] and abs(along(before) - along(after)) < 0.0005:
            kept_along += 1
        pin_rows.append([
            f"``{name}``",
            joined([before["edge"], after["edge"]]),
            joined([before["layer"], after["layer"]]),
            um(before["x"]), um(before["y"]), um(after["x"]), um(after["y"]),
        ])

    header = (f".. Generated by scripts/pin_table.py from {arguments.old_def} (release 1.2) and "
              f"{arguments.new_def} (release 2.0), with make pin-table. Do not edit.")
    groups = (f"The {len(names)} signal pins are listed below by group. The dies are "
              f"{um(old_die[2] - old_die[0])} x {um(old_die[3] - old_die[1])} um in release 1.2 and "
              f"{um(new_die[2] - new_die[0])} x {um(new_die[3] - new_die[1])} um in release 2.0. Each span "
              "runs over the pin centres along the edge, from the die's lower-left corner, and the pitch "
              "is the least distance between neighbouring centres.")
    every = ("Every signal pin is listed below, bus bits in order, with the centre of its shape in um "
             "from the die's lower-left corner in each release.")

    lines = textwrap.wrap(header, 79, subsequent_indent="   ") + [""]
    lines += textwrap.wrap(groups, 79) + [""]
    lines += table(["Ports", "Edge", "Pins", "Layer", "Release 1.2 (um)", "Release 2.0 (um)", "Pitch (um)"],
                   group_rows(names, old, new))
    lines += [""] + textwrap.wrap(every, 79) + [""]
    lines += table(["Pin", "Edge", "Layer", "1.2 x", "1.2 y", "2.0 x", "2.0 y"], pin_rows)

    Path(arguments.output).write_text("\n".join(lines) + "\n")

    print(f"pin_table: {len(names)} signal pins, {moved} moved, {len(names) - moved} in place, "
          f"{kept_along} at the same place along their edge")
    for row in group_rows(names, old, new):
        print(f"pin_table: {row[0].replace('``', ''):34s} {row[1]:6s} {row[2]:>3s}  {row[3]:7s} "
              f"{row[4]:24s} -> {row[5]:24s} pitch {row[6]}")
    print(f"pin_table: written to {arguments.output}")


if __name__ == "__main__":
    main()
