#!/usr/bin/env python3
# =============================================================================
# rename.py
# Renamed reference release and the comparison's sources
# =============================================================================

import argparse
import filecmp
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_CELLS = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
KIT_SRAM = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
WRAPPERS = ["ceq_sram_512x64.sv", "ceq_sram_256x32.sv", "ceq_sram_64x64.sv"]
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.MULTILINE)


def design_files(design, folder):
    """The design's files in its order, taken from folder by name."""
    with open(os.path.join(ROOT, design)) as handle:
        description = json.load(handle)
    names = [os.path.basename(path) for path in description["files"]]
    return description, [os.path.join(folder, name) for name in names]


def rename(files, prefix, out):
    """Copies of files with every module and package declared in them prefixed."""
    texts = {}
    for path in files:
        with open(path) as handle:
            texts[path] = handle.read()
    names = sorted({name for text in texts.values() for name in DECLARATION.findall(text)}, key=len, reverse=True)
    if not names:
        raise SystemExit("rename: no module found in %s" % ", ".join(files))
    pattern = re.compile(r"\b(%s)\b" % "|".join(map(re.escape, names)))
    os.makedirs(out, exist_ok=True)
    written = []
    for path in files:
        target = os.path.join(out, prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), texts[path]))
        written.append(target)

    # Nothing of the original names may survive outside comments
    for target in written:
        with open(target) as handle:
            code = re.sub(r"//.*", "", handle.read())
        left = [name for name in names if re.search(r"(?<![\w$])%s\b" % re.escape(name), code)]
        if left:
            raise SystemExit("rename: %s still names %s" % (target, ", ".join(left)))
    return names, written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="RTL folder of the older release")
    parser.add_argument("--reference-design", required=True)
    parser.add_argument("--reference-release", default="1.2")
    parser.add_argument("--candidate", default="rtl/v2", help="RTL folder of the newer release")
    parser.add_argument("--candidate-design", default="designs/ceq_v2.json")
    parser.add_argument("--candidate-release", default="2.0")
    parser.add_argument("--prefix", default="reference_")
    parser.add_argument("--bench", default="tb/compare/compare_tb.sv")
    parser.add_argument("--out", required=True, help="build folder of the comparison")
    arguments = parser.parse_args()

    reference_description, reference = design_files(arguments.reference_design, arguments.reference)
    candidate_description, candidate = design_files(arguments.candidate_design, arguments.candidate)
    if reference_description["top"] != "ceq" or candidate_description["top"] != "ceq":
        raise SystemExit("rename: both designs must have the top ceq")
    if reference_description["macros"] != candidate_description["macros"]:
        raise SystemExit("rename: the releases name different macros")

    names, renamed = rename(reference, arguments.prefix,
                            os.path.join(arguments.out, "release-" + arguments.reference_release))
    print("rename: %d modules and packages of release %s prefixed %s"
          % (len(names), arguments.reference_release, arguments.prefix))

    # Both releases wrap the same kit macros, whose behavioural models are
    # then loaded once. The wrappers are renamed like every other module, and
    # must still match so that their pins mean the same on both sides.
    for name in WRAPPERS:
        first = os.path.join(arguments.reference, name)
        second = os.path.join(ROOT, arguments.candidate, name)
        same = filecmp.cmp(first, second, shallow=False)
        print("rename: %-20s %s" % (name, "equal in both releases" if same else "DIFFERS between the releases"))
        if not same:
            raise SystemExit("rename: the SRAM wrappers differ, so their pins cannot be compared one for one")

    models = [os.path.join(KIT_CELLS, "sg13g2_udp.v"), os.path.join(KIT_CELLS, "sg13g2_stdcell.v"),
              os.path.join(KIT_SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(KIT_SRAM, macro + ".v") for macro in candidate_description["macros"]]
    for path in models:
        if not os.path.exists(path):
            raise SystemExit("rename: kit model %s not found" % path)

    sources = os.path.join(arguments.out, "sources.f")
    with open(sources, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("+reference_release=%s\n" % arguments.reference_release)
        handle.write("+candidate_release=%s\n" % arguments.candidate_release)
        for path in models + renamed + [os.path.join(ROOT, path) for path in candidate]:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.join(ROOT, arguments.bench) + "\n")
    print("rename: sources in %s" % sources)
    return 0


if __name__ == "__main__":
    sys.exit(main())
