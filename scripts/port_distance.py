#!/usr/bin/env python3
# ==============================================================================
# port_distance.py
# Distance from each signal pin to its port cell
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=100.0)
parser.add_argument("--show", nargs="*", default=[])
args = parser.parse_args()

with open(args.def_file) as channel:
    text = channel.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def section(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"port_distance: no {name} section in {args.def_file}")
    return [" ".join(entry.split()) for entry in match.group(1).split(";") if entry.strip()]


# Cell places
places = {}
for entry in section("COMPONENTS"):
    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if match:
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

# Pin places, without the clocks
pins = {}
for entry in section("PINS"):
    match = re.match(r"- (\S+) \+ NET \S+ .*\+ USE SIGNAL.*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if match and match.group(1) not in ("clk", "pclk"):
        pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if not pins:
    sys.exit("port_distance: no placed signal pin in the DEF")

# Each pin's one cell besides its edge diodes
distances = {}
for entry in section("NETS"):
    match = re.match(r"- (\S+) ", entry)
    if not match or match.group(1) not in pins:
        continue
    port = match.group(1)
    loads = [instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
             if instance != "PIN" and not instance.startswith("edge_diode_")]
    if len(loads) != 1:
        continue
    master, x, y = places[loads[0]]
    pin_x, pin_y = pins[port]
    distances[port] = (loads[0], master, (abs(x - pin_x) + abs(y - pin_y)) / units)

far = [port for port, (_, _, distance) in distances.items() if distance > args.limit]
print(f"{len(distances)} port cells, {len(far)} farther than {args.limit:g} um from their pin, "
      f"largest {max(distance for _, _, distance in distances.values()):.0f} um")
for port in args.show:
    if port not in distances:
        sys.exit(f"port_distance: {port} has no single port cell")
    instance, master, distance = distances[port]
    print(f"{port:20s} {instance:16s} {master:16s} {distance:8.0f} um")
