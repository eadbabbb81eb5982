#!/usr/bin/env python3
# ==============================================================================
# no_withdrawn_macro.py
# Instances of the withdrawn SRAM in netlists and DEF
# ==============================================================================

import re
import sys
from collections import Counter
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MACRO_PREFIX = "RM_IHPSG13_"

VERILOG_INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return [master.lstrip("\\") for master, _ in VERILOG_INSTANCE.findall(text)
            if master not in ("module", "input", "output", "inout", "wire", "reg", "assign")]


def def_masters(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if match is None:
        return None
    return [master for _, master in DEF_COMPONENT.findall(match.group(1))]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: no_withdrawn_macro.py NETLIST_OR_DEF ...")

    misses = 0
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            print(f"no_withdrawn_macro: MISS {name} does not exist")
            misses += 1
            continue
        text = path.read_text(errors="replace")
        masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)

        # A file in which no instance can be read is a miss, not a pass
        if not masters:
            print(f"no_withdrawn_macro: MISS no instance read from {name}")
            misses += 1
            continue

        macros = Counter(master for master in masters if master.startswith(MACRO_PREFIX))
        shapes = ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
        print(f"no_withdrawn_macro: {name}: {len(masters)} instances, macros {shapes or 'none'}")
        if macros[WITHDRAWN]:
            print(f"no_withdrawn_macro: MISS {name} holds {macros[WITHDRAWN]} instances of {WITHDRAWN}")
            misses += 1

    if misses:
        print(f"NO WITHDRAWN MACRO FAIL: {misses} misses in {len(sys.argv) - 1} files")
        sys.exit(1)
    print(f"NO WITHDRAWN MACRO PASS: no {WITHDRAWN} in {len(sys.argv) - 1} files")


if __name__ == "__main__":
    main()
