#!/usr/bin/env python3
# ==============================================================================
# interface_pairs.py
# Interface logic paired with release 2.0's counterparts
# ==============================================================================

import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--list", required=True, help="interface list of the changed release")
parser.add_argument("--reference-list", required=True, help="interface list of release 2.0")
parser.add_argument("--reference-places", required=True, help="every cell's place in release 2.0")
parser.add_argument("--reference-def", required=True, help="release 2.0's routed DEF, named by its hash")
parser.add_argument("--start-def", required=True, help="the changed release's routed DEF, named by its hash")
parser.add_argument("--out", required=True)
args = parser.parse_args()

FIELDS = ("kind", "name", "master", "x", "y", "orientation", "ports", "ends", "gated")

# Ports whose cells drive the scan enable and reset bypass trees, and the
# clock roots, which the arrivals step sets
SHARED_PORTS = {"scan_en", "scan_mode"}
CLOCK_PORTS = {"clk", "pclk"}


def read_list(path):
    items = {}
    for number, line in enumerate(open(path), 1):
        values = line.rstrip("\n").split("\t")
        if len(values) != len(FIELDS):
            sys.exit(f"interface_pairs: {path}:{number}: {len(values)} fields, {len(FIELDS)} expected")
        item = dict(zip(FIELDS, values))
        for field in ("ports", "ends", "gated"):
            item[field] = tuple(value for value in item[field].split(",") if value)
        item["x"] = float(item["x"])
        item["y"] = float(item["y"])
        items[item["name"]] = item
    if not items:
        sys.exit(f"interface_pairs: {path} is empty")
    return items


def read_places(path):
    places = {}
    for number, line in enumerate(open(path), 1):
        values = line.rstrip("\n").split("\t")
        if len(values) != 6:
            sys.exit(f"interface_pairs: {path}:{number}: {len(values)} fields, 6 expected")
        name, master, x, y, orientation, _ = values
        places[name] = (master, float(x), float(y), orientation)
    return places


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def family(master):
    return re.sub(r"_\d+$", "", master)


items = read_list(args.list)
reference = read_list(args.reference_list)
places = read_places(args.reference_places)

# Port cells of release 2.0 by port
reference_port_cells = defaultdict(list)
for item in reference.values():
    if item["kind"] == "port_cell":
        for port in item["ports"]:
            reference_port_cells[port].append(item["name"])

pairs = {}
taken = set()


def pair(name, counterpart, how):
    master, x, y, orientation = places[counterpart]
    pairs[name] = (counterpart, master, x, y, orientation, how)
    taken.add(counterpart)


# ------------------------------------------------------------------------------
# Port cells, edge diodes, registers and gates
# ------------------------------------------------------------------------------

left = {}
for name, item in sorted(items.items()):
    kind = item["kind"]
    if kind == "port_cell":
        ports = set(item["ports"])
        if ports & (SHARED_PORTS | CLOCK_PORTS):
            left[name] = "clock root" if ports & CLOCK_PORTS else "shared port, left in place"
            continue
        if any(port.startswith(("scan_in", "scan_out")) for port in ports):
            left[name] = "scan chain end of release 2.1, left in place"
            continue
        if len(ports) != 1:
            sys.exit(f"interface_pairs: port cell {name} serves {len(ports)} ports")
        counterparts = reference_port_cells[next(iter(ports))]
        if len(counterparts) != 1:
            sys.exit(f"interface_pairs: release 2.0 has {len(counterparts)} cells on port {next(iter(ports))}")
        pair(name, counterparts[0], "port")
    elif kind.endswith("register"):
        if name not in places or not re.match(r"sg13g2_(s?df|dl[hl])", places[name][0]):
            sys.exit(f"interface_pairs: release 2.0 has no register {name}")
        pair(name, name, "name")

# An edge diode goes with its port's cell, so that it stays beside the gate
# that it protects, and stays where it is when that cell stays
port_cell_of = {}
for name, item in items.items():
    if item["kind"] == "port_cell":
        for port in item["ports"]:
            port_cell_of[port] = name
for name, item in sorted(items.items()):
    if item["kind"] != "edge_diode":
        continue
    cells = {port_cell_of.get(port) for port in item["ports"]}
    if len(cells) != 1 or None in cells:
        sys.exit(f"interface_pairs: edge diode {name} is not beside one port cell")
    cell = cells.pop()
    if cell in pairs:
        counterpart, master, x, y, orientation, _ = pairs[cell]
        pairs[name] = ("-", "-", x, y, "-", "with its port cell")
    else:
        left[name] = "beside its port cell, which stays"

# A gate is the same gate when it clocks the same registers. Synthesis
# numbers its own gates afresh, so a name alone may point at another gate.
reference_gates = {item["gated"]: item["name"] for item in reference.values() if item["kind"].endswith("gate")}
for name, item in sorted(items.items()):
    if not item["kind"].endswith("gate"):
        continue
    # A gate whose registers stay keeps its place beside them
    moving = sum(1 for register in item["gated"] if register in items)
    if 2 * moving < len(item["gated"]):
        left[name] = f"clocks {len(item['gated'])} registers, {moving} of them interface registers"
    elif item["gated"] in reference_gates:
        pair(name, reference_gates[item["gated"]], "gated registers")
    elif name in places and places[name][0] == item["master"] and name.startswith("u_"):
        pair(name, name, "name")
    else:
        best = None
        for counterpart, other in reference.items():
            if not other["kind"].endswith("gate") or counterpart in taken:
                continue
            shared = len(set(item["gated"]) & set(other["gated"]))
            if shared and (best is None or shared > best[0]):
                best = (shared, counterpart)
        if best is None:
            left[name] = "no gate of release 2.0 clocks any of its registers"
        else:
            pair(name, best[1], f"{best[0]} of {len(item['gated'])} gated registers")

# ------------------------------------------------------------------------------
# Unregistered logic
# ------------------------------------------------------------------------------

# A cell pairs with a release 2.0 cell of the same kind that serves the same
# ports and path ends, where exactly one such cell is left
signatures = defaultdict(list)
for counterpart, other in sorted(reference.items()):
    if other["kind"] == "logic":
        signatures[(family(other["master"]), other["ports"], other["ends"])].append(counterpart)
logic = [name for name, item in sorted(items.items()) if item["kind"] == "logic"]
for name in logic:
    item = items[name]
    signature = (family(item["master"]), item["ports"], item["ends"])
    candidates = [counterpart for counterpart in signatures.get(signature, []) if counterpart not in taken]
    mine = [other for other in logic if other not in pairs
            and (family(items[other]["master"]), items[other]["ports"], items[other]["ends"]) == signature]
    if len(candidates) == 1 and len(mine) == 1:
        pair(name, candidates[0], "same ports and ends")

# The rest stand at the middle of the release 2.0 places of the port cells
# and registers on their paths
for name in logic:
    if name in pairs:
        continue
    item = items[name]
    points = []
    for port in item["ports"]:
        points.extend(places[cell][1:3] for cell in reference_port_cells[port])
    points.extend(places[end][1:3] for end in item["ends"] if end in places)
    if not points:
        left[name] = "no port cell or register of release 2.0 on its paths"
        continue
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    pairs[name] = ("-", "-", x, y, "-", f"middle of {len(points)} places")

# ------------------------------------------------------------------------------
# Place file
# ------------------------------------------------------------------------------



def category(how):
    if how.startswith("middle"):
        return "middle of the path's places"
    if how[0].isdigit():
        return "most gated registers shared"
    return how


hows = Counter(category(pair[5]) for pair in pairs.values())
with open(args.out, "w") as channel:
    channel.write("# " + "=" * 78 + "\n")
    channel.write("# interface_2.0.tcl\n")
    channel.write("# Interface logic at release 2.0's places\n")
    channel.write("# " + "=" * 78 + "\n\n")
    channel.write("# Generated by scripts/interface_logic.tcl and scripts/interface_pairs.py\n")
    channel.write(f"# from the routed DEF with SHA-256 {digest(args.start_def)}\n")
    channel.write(f"# and release 2.0's with SHA-256 {digest(args.reference_def)}. Do not edit.\n\n")
    channel.write("# Kind, cell, master, release 2.0's cell and master, place, orientation,\n")
    channel.write("# ports served and how the counterpart was found\n")
    channel.write("set interface_cells {\n")
    for name in sorted(pairs):
        counterpart, master, x, y, orientation, how = pairs[name]
        item = items[name]
        ports = ",".join(item["ports"]) or "-"
        channel.write(f"  {item['kind']} {{{name}}} {item['master']} {{{counterpart}}} {master} "
                      f"{x:.3f} {y:.3f} {orientation} {{{ports}}} {{{how}}}\n")
    channel.write("}\n\n")
    channel.write("# Cells left where they are, and why\n")
    channel.write("set interface_left {\n")
    for name in sorted(left):
        channel.write(f"  {{{name}}} {items[name]['master']} {{{left[name]}}}\n")
    channel.write("}\n")

kinds = Counter(item["kind"] for item in items.values())
print("interface_pairs: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
for how, count in sorted(hows.items()):
    print(f"interface_pairs: {count:4d} paired by {how}")
print(f"interface_pairs: {len(left):4d} left in place")
print(f"interface_pairs: written to {args.out}")
