#!/usr/bin/env python3
# ==============================================================================
# abstract_compare.py
# Block abstract held to an earlier release's
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Block statements of the library level that an abstract may carry
LIBRARY_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS")

# Library-level definitions that belong in a technology LEF, not in an abstract
TECHNOLOGY_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "SPACING", "ARRAY", "BEGINEXT")

DETAIL_LINES = 20


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                line = re.sub(r'("[^"]*")|#.*', lambda match: match.group(1) or "", line)
                for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                    self.words.append((word, number))
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def fail(self, message):
        line = self.words[min(max(self.position - 1, 0), len(self.words) - 1)][1] if self.words else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.done():
            self.fail("file ends inside a statement or block")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return normal(words)
            if word in ("END", "PIN", "PORT", "OBS", "MACRO"):
                self.fail(f"statement {first} has no closing ';'")
            words.append(word)


def normal(words):
    result = []
    for word in words:
        try:
            result.append(Decimal(word))
        except InvalidOperation:
            result.append(word)
    return tuple(result)


def text(statement):
    return " ".join(str(word) for word in statement)


def read_geometry(reader):
    shapes = Counter()
    layer = ("LAYER", "-")
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        statement = reader.statement(word)
        if word == "LAYER":
            layer = statement
        elif word in ("RECT", "POLYGON", "WIDTH", "PATH"):
            shapes[(text(layer),) + statement] += 1
        else:
            shapes[("",) + statement] += 1


def read_pin(reader, name):
    pin = {"statements": Counter(), "antenna": {}, "ports": Counter()}
    model = "OXIDE1"
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                reader.fail(f"pin {name} is not closed by its own END")
            return pin
        if word == "PORT":
            pin["ports"][frozenset(read_geometry(reader).items())] += 1
            continue
        statement = reader.statement(word)
        if word == "ANTENNAMODEL":
            model = str(statement[1])
        if word.startswith("ANTENNA"):
            layer = str(statement[statement.index("LAYER") + 1]) if "LAYER" in statement else ""
            key = (model, word, layer)
            value = tuple(item for item in statement[1:] if item not in ("LAYER", layer))
            pin["antenna"].setdefault(key, []).append(value)
        else:
            pin["statements"][statement] += 1


def read_macro(reader, name):
    macro = {"statements": Counter(), "pins": {}, "obstructions": Counter()}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                reader.fail(f"macro {name} is not closed by its own END")
            break
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"pin {pin_name} is defined twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            macro["obstructions"] += read_geometry(reader)
        else:
            macro["statements"][reader.statement(word)] += 1

    # LEF's default origin
    if not any(statement[0] == "ORIGIN" for statement in macro["statements"]):
        macro["statements"][("ORIGIN", Decimal(0), Decimal(0))] += 1
    return macro


def read_abstract(path):
    reader = Reader(path)
    abstract = {"header": Counter(), "macros": {}}
    while not reader.done():
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            if name in abstract["macros"]:
                reader.fail(f"macro {name} is defined twice")
            abstract["macros"][name] = read_macro(reader, name)
        elif word == "END":
            if reader.next() != "LIBRARY" or not reader.done():
                reader.fail("END LIBRARY is not the last statement")
        elif word in LIBRARY_BLOCKS:
            block = [word]
            while True:
                inner = reader.next()
                if inner == "END":
                    if reader.next() != word:
                        reader.fail(f"{word} is not closed by its own END")
                    break
                block.append(reader.statement(inner))
            abstract["header"][tuple(block)] += 1
        elif word in TECHNOLOGY_BLOCKS:
            reader.fail(f"{word} definitions are not read by this check")
        else:
            abstract["header"][reader.statement(word)] += 1
    if not abstract["macros"]:
        raise LefError(f"{path}: no MACRO")
    return abstract


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------


def corners(shape):
    numbers = [item for item in shape[2:] if isinstance(item, Decimal)]
    return numbers if shape[1] == "RECT" and len(numbers) == 4 else None


def displacement(missing, added):
    """Largest distance in um from a shape on one side to the nearest one of
    its kind and layer on the other, or None where one has no counterpart."""
    largest = Decimal(0)
    for source, target in ((missing, added), (added, missing)):
        for shape in source:
            points = corners(shape)
            candidates = [corners(other) for other in target if other[:2] == shape[:2]]
            candidates = [other for other in candidates if other is not None]
            if points is None or not candidates:
                return None
            nearest = min(max(abs(a - b) for a, b in zip(points, other)) for other in candidates)
            largest = max(largest, nearest)
    return largest


class Comparison:
    def __init__(self):
        self.rows = []
        self.details = []

    def detail(self, line):
        self.details.append(line)

    def row(self, item, reference, abstract, differ, largest="-"):
        self.rows.append((item, reference, abstract, differ, largest))

    def failed(self):
        return any(row[3] for row in self.rows)


def shape_text(shape):
    return f"{shape[0]} {text(shape[1:])}".strip()


def compare_shapes(comparison, owner, reference, abstract):
    missing = reference - abstract
    added = abstract - reference
    for shape in list(missing.elements())[:3]:
        comparison.detail(f"{owner}: {shape_text(shape)} only in the reference")
    for shape in list(added.elements())[:3]:
        comparison.detail(f"{owner}: {shape_text(shape)} only in the abstract")
    if not missing and not added:
        return 0, Decimal(0)
    return sum(missing.values()) + sum(added.values()), displacement(list(missing), list(added))


def port_shapes(pin):
    shapes = Counter()
    for port, count in pin["ports"].items():
        for shape, number in port:
            shapes[shape] += number * count
    return shapes


def largest_text(values):
    if any(value is None for value in values):
        return "unmatched shape"
    return f"{max(values, default=Decimal(0)):.3f} um"


def compare(reference, abstract, antenna_report):
    comparison = Comparison()

    # Library header
    header_differ = (reference["header"] - abstract["header"]) + (abstract["header"] - reference["header"])
    for statement in header_differ:
        side = "reference" if statement in reference["header"] else "abstract"
        comparison.detail(f"library statement only in the {side}: {text(statement)}")
    comparison.row("library statements", sum(reference["header"].values()), sum(abstract["header"].values()),
                   sum(header_differ.values()))

    names = sorted(set(reference["macros"]) | set(abstract["macros"]))
    missing_macros = [name for name in names if name not in reference["macros"] or name not in abstract["macros"]]
    for name in missing_macros:
        comparison.detail(f"macro {name} only in the {'reference' if name in reference['macros'] else 'abstract'}")
    comparison.row("macros", len(reference["macros"]), len(abstract["macros"]), len(missing_macros))

    antenna_lines = []
    antenna_figures = [0, 0]
    antenna_pins = 0
    for name in names:
        if name in missing_macros:
            continue
        old = reference["macros"][name]
        new = abstract["macros"][name]

        # Outline and class
        differ = (old["statements"] - new["statements"]) + (new["statements"] - old["statements"])
        for statement in differ:
            side = "reference" if statement in old["statements"] else "abstract"
            comparison.detail(f"{name}: {text(statement)} only in the {side}")
        size_old = next((statement for statement in old["statements"] if statement[0] == "SIZE"), None)
        size_new = next((statement for statement in new["statements"] if statement[0] == "SIZE"), None)
        size_change = "-"
        if size_old and size_new and size_old != size_new and \
                all(len(size) == 4 and isinstance(size[index], Decimal) for size in (size_old, size_new) for index in (1, 3)):
            size_change = f"{max(abs(size_old[1] - size_new[1]), abs(size_old[3] - size_new[3])):.3f} um"
        comparison.row(f"{name} SIZE, ORIGIN, CLASS and others", sum(old["statements"].values()),
                       sum(new["statements"].values()), sum(differ.values()), size_change)

        # Pins by use
        supply = {pin for side in (old, new) for pin, body in side["pins"].items()
                  if any(statement[:2] in (("USE", "POWER"), ("USE", "GROUND")) for statement in body["statements"])}
        for group, members in (("signal", lambda pin: pin not in supply), ("supply", lambda pin: pin in supply)):
            old_pins = {pin for pin in old["pins"] if members(pin)}
            new_pins = {pin for pin in new["pins"] if members(pin)}
            unmatched = sorted(old_pins ^ new_pins)
            for pin in unmatched[:DETAIL_LINES]:
                comparison.detail(f"{name}: {group} pin {pin} only in the {'reference' if pin in old_pins else 'abstract'}")
            comparison.row(f"{group} pins by name", len(old_pins), len(new_pins), len(unmatched))

            statements_differ = 0
            shapes_differ = 0
            moves = []
            shape_counts = [0, 0]
            for pin in sorted(old_pins & new_pins):
                before = old["pins"][pin]
                after = new["pins"][pin]
                differ = (before["statements"] - after["statements"]) + (after["statements"] - before["statements"])
                if differ:
                    statements_differ += 1
                    for statement in differ:
                        side = "reference" if statement in before["statements"] else "abstract"
                        comparison.detail(f"{name}: pin {pin}: {text(statement)} only in the {side}")
                old_shapes = port_shapes(before)
                new_shapes = port_shapes(after)
                shape_counts[0] += sum(old_shapes.values())
                shape_counts[1] += sum(new_shapes.values())
                count, move = compare_shapes(comparison, f"{name}: pin {pin}", old_shapes, new_shapes)
                if not count and before["ports"] != after["ports"]:
                    count, move = 1, Decimal(0)
                    comparison.detail(f"{name}: pin {pin}: shapes grouped into other ports")
                if count:
                    shapes_differ += 1
                    moves.append(move)

                # Antenna figures
                if before["antenna"] != after["antenna"]:
                    antenna_pins += 1
                    changes = []
                    for key in sorted(set(before["antenna"]) | set(after["antenna"])):
                        was = before["antenna"].get(key, [("-",)])
                        now = after["antenna"].get(key, [("-",)])
                        if was != now:
                            model, keyword, layer = key
                            figure = f"{keyword} {layer} ({model})".replace("  ", " ")
                            changes.append((figure, ", ".join(map(text, was)), ", ".join(map(text, now))))
                    antenna_lines.append((pin, changes))
                antenna_figures[0] += sum(len(values) for values in before["antenna"].values())
                antenna_figures[1] += sum(len(values) for values in after["antenna"].values())

            what = "DIRECTION, USE, SHAPE" if group == "signal" else "DIRECTION, USE"
            comparison.row(f"{group} pin {what}", len(old_pins & new_pins), len(old_pins & new_pins), statements_differ)
            label = "signal pin shapes and positions" if group == "signal" else "supply pin shapes (straps)"
            comparison.row(label, shape_counts[0], shape_counts[1], shapes_differ, largest_text(moves) if moves else "0.000 um")

        # Obstructions
        count, move = compare_shapes(comparison, f"{name}: OBS", old["obstructions"], new["obstructions"])
        comparison.row("obstructions (OBS)", sum(old["obstructions"].values()), sum(new["obstructions"].values()),
                       count, largest_text([move]) if count else "0.000 um")

    # Antenna figures are listed, never failed
    if antenna_report:
        with open(antenna_report, "w") as report:
            report.write("pin\tfigure\treference\tabstract\n")
            for pin, changes in antenna_lines:
                for figure, was, now in changes:
                    report.write(f"{pin}\t{figure}\t{was}\t{now}\n")
    return comparison, antenna_lines, antenna_figures, antenna_pins


def relative(was, now):
    try:
        old = float(was.split(",")[0])
        new = float(now.split(",")[0])
    except ValueError:
        return None
    if old == 0:
        return None
    return (new - old) / old * 100


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract with a reference abstract.")
    parser.add_argument("--reference", required=True, help="reference LEF")
    parser.add_argument("--abstract", required=True, help="LEF under test")
    parser.add_argument("--antenna-report", help="file for every antenna figure that differs")
    arguments = parser.parse_args()

    try:
        reference = read_abstract(arguments.reference)
        abstract = read_abstract(arguments.abstract)
    except (OSError, LefError, IndexError, ValueError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    try:
        comparison, antenna_lines, antenna_figures, antenna_pins = compare(reference, abstract,
                                                                           arguments.antenna_report)
    except (OSError, IndexError, TypeError) as error:
        print(f"ABSTRACT FAIL: comparison stopped: {error}")
        return 1

    for line in comparison.details[:DETAIL_LINES]:
        print(f"abstract: {line}")
    if len(comparison.details) > DETAIL_LINES:
        print(f"abstract: {len(comparison.details) - DETAIL_LINES} more differences not shown")

    print(f"Abstract {arguments.abstract} against {arguments.reference}")
    print(f"{'item':<40} {'reference':>9} {'abstract':>9} {'differ':>7}  largest difference")
    for item, old, new, differ, largest in comparison.rows:
        print(f"{item:<40} {old:>9} {new:>9} {differ:>7}  {largest}")
    print(f"{'antenna figures':<40} {antenna_figures[0]:>9} {antenna_figures[1]:>9} "
          f"{antenna_pins:>7}  pins listed below, not failed")

    if antenna_lines:
        print("Antenna figures that differ, by pin")
        print(f"{'pin':<20} {'figures':>7}  largest relative change")
        for pin, changes in antenna_lines:
            changes_with_size = [(relative(was, now), figure, was, now) for figure, was, now in changes]
            sized = [change for change in changes_with_size if change[0] is not None]
            if sized:
                change, figure, was, now = max(sized, key=lambda item: abs(item[0]))
                largest = f"{change:+.1f}% {figure}: {was} to {now}"
            else:
                _, figure, was, now = changes_with_size[0]
                largest = f"{figure}: {was} to {now}"
            print(f"{pin:<20} {len(changes):>7}  {largest}")
        if arguments.antenna_report:
            print(f"Every antenna figure that differs is in {arguments.antenna_report}")

    if comparison.failed():
        failed = [row[0] for row in comparison.rows if row[3]]
        print(f"ABSTRACT FAIL: {arguments.abstract} differs from {arguments.reference} in {', '.join(failed)}")
        return 1
    print(f"ABSTRACT PASS: {arguments.abstract} equals {arguments.reference} in outline, pins, supply straps "
          f"and obstructions, with antenna figures differing on {antenna_pins} pin{'' if antenna_pins == 1 else 's'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
