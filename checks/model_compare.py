#!/usr/bin/env python3
# ==============================================================================
# model_compare.py
# Block timing models held to an earlier release's
# ==============================================================================

import argparse
import re
import sys
from bisect import bisect_right

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint",
          "retaining_rise", "retaining_fall", "retain_rise_slew", "retain_fall_slew")

# Attributes that tell one arc of a pin from another
ARC_KEYS = ("related_pin", "related_bus_pins", "timing_type", "timing_sense", "when", "sdf_cond", "mode")

CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")

THRESHOLDS = ("input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
              "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
              "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_derate_from_library")

TIME_UNITS = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0}
CAPACITANCE_UNITS = {"ff": 1e-3, "pf": 1.0}

MISS_LINES = 20

# Interfaces of the block's pins, in the order of the report
INTERFACES = ("smp", "pe", "chp", "apb", "clock and reset", "scan", "other")
CLOCK_AND_RESET_PINS = ("clk", "pclk", "rst_n", "presetn")
SCAN_PINS = ("scan_en", "scan_mode")
SCAN_BUSES = ("scan_in", "scan_out")


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


PUNCTUATION = set("(){}:;,")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokenize(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    words = []
    for number, line in enumerate(text.split("\n"), 1):
        for word in TOKEN.findall(line):
            words.append((word, number))
    return words


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def read_liberty(path):
    words = tokenize(path)
    position = 0

    def fail(message):
        line = words[min(position, len(words) - 1)][1] if words else 0
        raise LibertyError(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            fail("file ends inside a group")
        word = words[position][0]
        if expected is not None and word != expected:
            fail(f"'{expected}' expected, '{word}' read")
        position += 1
        return word

    def peek():
        return words[position][0] if position < len(words) else None

    def body(group):
        while True:
            if peek() == "}":
                take()
                return
            name = take()
            if name in PUNCTUATION:
                fail(f"name expected, '{name}' read")
            line = words[position - 1][1]
            if peek() == ":":
                take()
                value = take()
                if value in PUNCTUATION:
                    fail(f"value of {name} expected, '{value}' read")
                take(";")
                group.attributes[name] = unquote(value)
            elif peek() == "(":
                take()
                arguments = []
                while peek() != ")":
                    word = take()
                    if word != ",":
                        arguments.append(unquote(word))
                take(")")
                if peek() == "{":
                    take()
                    child = Group(name, arguments, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take()
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                fail(f"':' or '(' expected after {name}")

    if take() != "library":
        fail("no library group")
    take("(")
    name = unquote(take())
    take(")")
    take("{")
    library = Group("library", [name], 1)
    body(library)
    if position != len(words):
        fail("text after the library group")
    return library


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def numbers(strings):
    values = []
    for string in strings:
        values.extend(float(item) for item in string.replace(",", " ").split())
    return values


class Table:
    """A lookup table as a function of its variables, in ns and pF."""

    def __init__(self, group, templates, time_scale, capacitance_scale, context):
        template = group.arguments[0] if group.arguments else "scalar"
        values = group.attribute("values")
        if not values:
            raise LibertyError(f"{context}: {group.kind} has no values")
        self.values = [value * time_scale for value in numbers(values[0])]
        if template == "scalar":
            self.variables = []
            self.indexes = []
        else:
            if template not in templates:
                raise LibertyError(f"{context}: template {template} is not defined")
            variables, indexes = templates[template]
            indexes = list(indexes)
            for number in range(len(variables)):
                override = group.attribute(f"index_{number + 1}")
                if override:
                    indexes[number] = numbers(override[0])
            self.variables = variables
            self.indexes = []
            for variable, index in zip(variables, indexes):
                scale = capacitance_scale if "capacitance" in variable else time_scale
                self.indexes.append([point * scale for point in index])
        expected = 1
        for index in self.indexes:
            expected *= len(index)
        if len(self.values) != expected or len(self.indexes) > 2:
            raise LibertyError(f"{context}: {group.kind} has {len(self.values)} values for indexes of "
                               f"{[len(index) for index in self.indexes]} points")

    def points(self):
        if not self.indexes:
            return [{}]
        if len(self.indexes) == 1:
            return [{self.variables[0]: x} for x in self.indexes[0]]
        return [{self.variables[0]: x, self.variables[1]: y} for x in self.indexes[0] for y in self.indexes[1]]

    def at(self, point):
        """Linear interpolation, and extrapolation beyond the index, as timers
        read tables."""
        if not self.indexes:
            return self.values[0]
        if set(point) != set(self.variables):
            raise LibertyError(f"tables over {sorted(point)} and {self.variables} cannot be compared")

        def bracket(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect_right(index, x), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (x - index[lower]) / (index[upper] - index[lower])

        if len(self.indexes) == 1:
            lower, upper, weight = bracket(self.indexes[0], point[self.variables[0]])
            return self.values[lower] + weight * (self.values[upper] - self.values[lower])
        rows = len(self.indexes[1])
        lower1, upper1, weight1 = bracket(self.indexes[0], point[self.variables[0]])
        lower2, upper2, weight2 = bracket(self.indexes[1], point[self.variables[1]])

        def value(i, j):
            return self.values[i * rows + j]

        first = value(lower1, lower2) + weight2 * (value(lower1, upper2) - value(lower1, lower2))
        second = value(upper1, lower2) + weight2 * (value(upper1, upper2) - value(upper1, lower2))
        return first + weight1 * (second - first)


def table_difference(reference, model):
    """Largest difference in ns over the index points of both tables."""
    largest = 0.0
    for point in reference.points() + model.points():
        difference = model.at(point) - reference.at(point)
        if abs(difference) > abs(largest):
            largest = difference
    return largest


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------


def read_model(path):
    library = read_liberty(path)
    time_unit = library.attribute("time_unit", "1ns").replace(" ", "").lower()
    if time_unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time unit {time_unit} is not known")
    load = library.attribute("capacitive_load_unit")
    if not load or len(load[0]) != 2 or load[0][1].lower() not in CAPACITANCE_UNITS:
        raise LibertyError(f"{path}: no capacitive_load_unit in pF or fF")
    time_scale = TIME_UNITS[time_unit]
    capacitance_scale = float(load[0][0]) * CAPACITANCE_UNITS[load[0][1].lower()]

    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            variables = [group.attribute(f"variable_{number}") for number in (1, 2, 3)]
            variables = [variable for variable in variables if variable]
            indexes = [numbers(group.attribute(f"index_{number}")[0]) if group.attribute(f"index_{number}") else []
                       for number in range(1, len(variables) + 1)]
            templates[group.arguments[0]] = (variables, indexes)

    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]

    pins = {}

    def add_pin(group, bus=None):
        for name in group.arguments:
            if ":" in name:
                raise LibertyError(f"{path}:{group.line}: pin range {name} is not read by this check")
            if bus is not None and "[" not in name:
                name = f"{bus}[{name}]"
            if name in pins:
                raise LibertyError(f"{path}:{group.line}: pin {name} is defined twice")
            pins[name] = read_pin(group, name)

    def read_pin(group, name):
        pin = {"direction": group.attribute("direction"), "capacitance": {}, "arcs": {}}
        for attribute in CAPACITANCES:
            if group.attribute(attribute) is not None:
                pin["capacitance"][attribute] = float(group.attribute(attribute)) * capacitance_scale
        for timing in group.children("timing"):
            key = tuple(f"{attribute}={timing.attribute(attribute)}" for attribute in ARC_KEYS
                        if timing.attribute(attribute) is not None)
            if not any(part.startswith("timing_type=") for part in key):
                key += ("timing_type=combinational",)
            occurrence = 1
            while key + (f"#{occurrence}",) in pin["arcs"]:
                occurrence += 1
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise LibertyError(f"{path}:{table.line}: {table.kind} in a timing group is not read by this check")
                tables[table.kind] = Table(table, templates, time_scale, capacitance_scale, f"{path}:{table.line}")
            pin["arcs"][key + (f"#{occurrence}",)] = tables
        return pin

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "bus":
            if group.children("timing"):
                raise LibertyError(f"{path}:{group.line}: timing of a whole bus is not read by this check")
            for child in group.children("pin"):
                add_pin(child, group.arguments[0])
        elif group.kind == "pg_pin":
            pins[f"supply {group.arguments[0]}"] = {"direction": group.attribute("pg_type"), "capacitance": {},
                                                    "arcs": {}}
        elif group.kind in ("bundle", "test_cell", "ff", "latch", "statetable"):
            raise LibertyError(f"{path}:{group.line}: {group.kind} groups are not read by this check")

    thresholds = {name: library.attribute(name) for name in THRESHOLDS}
    return {"cell": cell.arguments[0], "pins": pins, "thresholds": thresholds}


def same_number(first, second):
    try:
        return float(first) == float(second)
    except (TypeError, ValueError):
        return first == second


def interface_of(pin):
    """Interface of a pin name, bus bits included. A miss without a pin, and
    a pin of no known interface, count as other."""
    if pin is None:
        return "other"
    base = pin.split("[", 1)[0]
    if base in CLOCK_AND_RESET_PINS:
        return "clock and reset"
    if base in SCAN_PINS or any(base.startswith(bus) for bus in SCAN_BUSES):
        return "scan"
    for prefix in INTERFACES[:4]:
        if base.startswith(f"{prefix}_"):
            return prefix
    return "other"


def arc_name(pin, key):
    parts = [part.split("=", 1)[1] for part in key[:-1]]
    occurrence = "" if key[-1] == "#1" else f" {key[-1]}"
    return f"{pin} {' '.join(parts)}{occurrence}"


# ------------------------------------------------------------------------------
# Comparison of one corner
# ------------------------------------------------------------------------------


def compare_corner(corner, reference_path, model_path, arc_tolerance, capacitance_tolerance, misses, shown_pins=()):
    try:
        reference = read_model(reference_path)
        model = read_model(model_path)
    except (OSError, LibertyError, ValueError, IndexError) as error:
        misses.append((f"{corner}: {error}", None))
        return None

    result = {"corner": corner, "pins": 0, "arcs": 0, "tables": 0, "missing": 0,
              "arc": (0.0, "-"), "capacitance": (0.0, "-"), "failed": False,
              "interfaces": {interface: {"arc": None, "capacitance": None} for interface in INTERFACES},
              "shown": {}}

    def miss(line, pin=None):
        misses.append((f"{corner}: {line}", pin))
        result["failed"] = True

    def keep_largest(pin, kind, difference, where):
        largest = result["interfaces"][interface_of(pin)]
        if largest[kind] is None or abs(difference) > abs(largest[kind][0]):
            largest[kind] = (difference, where)

    if reference["cell"] != model["cell"]:
        miss(f"cell {model['cell']} in place of {reference['cell']}")
    for name in THRESHOLDS:
        if same_number(reference["thresholds"][name], model["thresholds"][name]) is False:
            miss(f"{name} {model['thresholds'][name]} in place of {reference['thresholds'][name]}")

    for pin in sorted(set(reference["pins"]) | set(model["pins"])):
        if pin not in model["pins"] or pin not in reference["pins"]:
            miss(f"pin {pin} only in the {'reference' if pin in reference['pins'] else 'model'}", pin)
            result["missing"] += 1
            continue
        result["pins"] += 1
        before = reference["pins"][pin]
        after = model["pins"][pin]
        if before["direction"] != after["direction"]:
            miss(f"pin {pin} is {after['direction']} in place of {before['direction']}", pin)

        # Pin capacitance
        for attribute in sorted(set(before["capacitance"]) | set(after["capacitance"])):
            if attribute not in before["capacitance"] or attribute not in after["capacitance"]:
                miss(f"pin {pin} {attribute} only in the {'reference' if attribute in before['capacitance'] else 'model'}",
                     pin)
                continue
            old = before["capacitance"][attribute]
            new = after["capacitance"][attribute]
            change = 0.0 if old == new else (new - old) / old * 100 if old else float("inf")
            if abs(change) > abs(result["capacitance"][0]):
                result["capacitance"] = (change, f"{pin} {attribute} {old:.6f} to {new:.6f} pF")
            keep_largest(pin, "capacitance", change, f"{corner}, {pin} {attribute}")
            if abs(change) > capacitance_tolerance:
                miss(f"pin {pin} {attribute} {new:.6f} pF against {old:.6f} pF ({change:+.1f}%)", pin)

        # Timing arcs
        for key in sorted(set(before["arcs"]) | set(after["arcs"])):
            name = arc_name(pin, key)
            if key not in before["arcs"] or key not in after["arcs"]:
                miss(f"arc {name} only in the {'reference' if key in before['arcs'] else 'model'}", pin)
                result["missing"] += 1
                continue
            result["arcs"] += 1
            old_tables = before["arcs"][key]
            new_tables = after["arcs"][key]
            for table in sorted(set(old_tables) | set(new_tables)):
                if table not in old_tables or table not in new_tables:
                    miss(f"arc {name} {table} only in the {'reference' if table in old_tables else 'model'}", pin)
                    continue
                result["tables"] += 1
                try:
                    difference = table_difference(old_tables[table], new_tables[table])
                except LibertyError as error:
                    miss(f"arc {name} {table}: {error}", pin)
                    continue
                if abs(difference) > abs(result["arc"][0]):
                    result["arc"] = (difference, f"{name} {table}")
                keep_largest(pin, "arc", difference, f"{corner}, {name} {table}")
                if abs(difference) > arc_tolerance:
                    miss(f"arc {name} {table} differs by {difference * 1000:+.1f} ps", pin)

    # Pins asked for by name
    for pin in shown_pins:
        before = reference["pins"].get(pin)
        after = model["pins"].get(pin)
        result["shown"][pin] = (before["capacitance"] if before else None, after["capacitance"] if after else None)
        if before is None and after is None:
            miss(f"pin {pin} is in neither file", pin)
    return result


# ------------------------------------------------------------------------------
# Reports by interface and by pin
# ------------------------------------------------------------------------------


def print_interfaces(misses, results):
    counts = {interface: 0 for interface in INTERFACES}
    for _, pin in misses:
        counts[interface_of(pin)] += 1
    largest = {interface: {"arc": None, "capacitance": None} for interface in INTERFACES}
    for result in results:
        if result is None:
            continue
        for interface, figures in result["interfaces"].items():
            for kind, figure in figures.items():
                if figure is not None and (largest[interface][kind] is None
                                           or abs(figure[0]) > abs(largest[interface][kind][0])):
                    largest[interface][kind] = figure

    rows = []
    for interface in INTERFACES:
        arc = largest[interface]["arc"]
        capacitance = largest[interface]["capacitance"]
        arc_where = "-" if arc is None else "every table equal" if arc[0] == 0 else arc[1]
        capacitance_where = "-" if capacitance is None else \
            "every capacitance equal" if capacitance[0] == 0 else capacitance[1]
        rows.append((interface, str(counts[interface]),
                     "-" if arc is None else f"{arc[0] * 1000:+.1f}", arc_where,
                     "-" if capacitance is None else f"{capacitance[0]:+.2f}", capacitance_where))
    heading = ("interface", "misses", "largest arc (ps)", "corner and arc", "largest cap (%)", "corner and pin")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    print("Misses over all corners and largest differences by interface")
    for row in [heading] + rows:
        print(f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:>{widths[2]}}  {row[3]:<{widths[3]}}  "
              f"{row[4]:>{widths[4]}}  {row[5]}".rstrip())


def print_pin(pin, corners, results):
    print(f"Capacitance of pin {pin}")
    print(f"{'corner':<8} {'attribute':<17} {'reference (pF)':>14} {'model (pF)':>10} {'difference (%)':>14}")
    for (corner, _, _), result in zip(corners, results):
        if result is None:
            print(f"{corner:<8} not read")
            continue
        before, after = result["shown"][pin]
        if before is None or after is None:
            where = "neither file" if before is None and after is None else \
                "the model only" if before is None else "the reference only"
            print(f"{corner:<8} pin in {where}")
            continue
        attributes = sorted(set(before) | set(after))
        if not attributes:
            print(f"{corner:<8} no capacitance given")
        for attribute in attributes:
            old = before.get(attribute)
            new = after.get(attribute)
            change = "-" if old is None or new is None else \
                f"{0.0 if old == new else (new - old) / old * 100 if old else float('inf'):+.2f}"
            print(f"{corner:<8} {attribute:<17} {'-' if old is None else f'{old:.6f}':>14} "
                  f"{'-' if new is None else f'{new:.6f}':>10} {change:>14}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Compare block timing models with reference models.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "REFERENCE", "MODEL"),
                        help="corner name, reference Liberty and Liberty under test")
    parser.add_argument("--arc-tolerance", type=float, default=0.050, help="ns")
    parser.add_argument("--capacitance-tolerance", type=float, default=10.0, help="percent")
    parser.add_argument("--show-pin", action="append", default=[], metavar="NAME",
                        help="print this pin's capacitance at every corner, and fail where it is missing")
    arguments = parser.parse_args()
    shown_pins = list(dict.fromkeys(arguments.show_pin))

    misses = []
    results = []
    for corner, reference, model in arguments.corner:
        results.append(compare_corner(corner, reference, model, arguments.arc_tolerance,
                                      arguments.capacitance_tolerance, misses, shown_pins))

    for line, _ in misses[:MISS_LINES]:
        print(f"models: {line}")
    if len(misses) > MISS_LINES:
        print(f"models: {len(misses) - MISS_LINES} more misses not shown")

    print(f"Timing models against the reference, arcs within {arguments.arc_tolerance * 1000:.0f} ps "
          f"and pin capacitance within {arguments.capacitance_tolerance:g}%")
    print(f"{'corner':<8} {'pins':>5} {'arcs':>5} {'tables':>6} {'missing':>7} {'largest arc (ps)':>16} "
          f"{'largest cap (%)':>15}")
    compared = any(result is not None for result in results)
    largest_arc = (0.0, "every compared table equal" if compared else "nothing compared")
    largest_capacitance = (0.0, "every compared capacitance equal" if compared else "nothing compared")
    for (corner, reference, model), result in zip(arguments.corner, results):
        if result is None:
            print(f"{corner:<8} {'not read':>5}")
            continue
        arc, arc_where = result["arc"]
        capacitance, capacitance_where = result["capacitance"]
        print(f"{corner:<8} {result['pins']:>5} {result['arcs']:>5} {result['tables']:>6} {result['missing']:>7} "
              f"{arc * 1000:>+16.1f} {capacitance:>+15.2f}")
        if abs(arc) > abs(largest_arc[0]):
            largest_arc = (arc, f"{corner}, {arc_where}")
        if abs(capacitance) > abs(largest_capacitance[0]):
            largest_capacitance = (capacitance, f"{corner}, {capacitance_where}")
    print(f"largest arc difference {largest_arc[0] * 1000:+.1f} ps: {largest_arc[1]}")
    print(f"largest capacitance difference {largest_capacitance[0]:+.2f}%: {largest_capacitance[1]}")

    print_interfaces(misses, results)
    for pin in shown_pins:
        print_pin(pin, arguments.corner, results)

    corners = ", ".join(corner for corner, _, _ in arguments.corner)
    if misses:
        print(f"MODELS FAIL: {len(misses)} {'miss' if len(misses) == 1 else 'misses'} against the reference at {corners}")
        return 1
    print(f"MODELS PASS: every pin and arc at {corners} matches the reference within "
          f"{arguments.arc_tolerance * 1000:.0f} ps and {arguments.capacitance_tolerance:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
