#!/usr/bin/env python3
# ==============================================================================
# setup_macros.py
# Macro list of the installed SRAM release
# ==============================================================================

import json
import os
import sys
from pathlib import Path

# Shapes withdrawn by the memory release
WITHDRAWN = ["RM_IHPSG13_1P_1024x64_c2_bm_bist"]

CORNERS = {
    "SLOW": "slow_1p08V_125C",
    "FAST": "fast_1p32V_m55C",
    "TYP":  "typ_1p20V_25C",
}


def release_macros(release):
    names = []
    for lef in sorted((release / "lef").glob("RM_IHPSG13_*.lef")):
        name = lef.stem
        views = [release / "gds" / f"{name}.gds"]
        views += [release / "lib" / f"{name}_{corner}.lib" for corner in CORNERS.values()]
        missing = [str(view) for view in views if not view.is_file()]
        if missing:
            print(f"setup_macros: {name} lacks {', '.join(missing)}, left out")
            continue
        names.append(name)
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: setup_macros.py DESIGN_JSON OUT_DIR")
    design = json.loads(Path(sys.argv[1]).read_text())
    out_dir = Path(sys.argv[2])

    release = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    installed = release_macros(release)
    if not installed:
        sys.exit(f"setup_macros: no macro found in {release}")
    names = [name for name in installed if name not in WITHDRAWN]
    dropped = [name for name in installed if name in WITHDRAWN]

    unknown = [name for name in design["macros"] if name not in names]
    if unknown:
        sys.exit(f"setup_macros: the design names {', '.join(unknown)}, which the release does not offer")

    # Make include
    lines = [f"MACRO_NAMES      = {' '.join(names)}"]
    lines.append("MACRO_LEFS       = " + " ".join(str(release / "lef" / f"{n}.lef") for n in names))
    lines.append("MACRO_GDS        = " + " ".join(str(release / "gds" / f"{n}.gds") for n in names))
    for key, corner in CORNERS.items():
        files = " ".join(str(release / "lib" / f"{n}_{corner}.lib") for n in names)
        lines.append(f"MACRO_{key}_LIBS = {files}")
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "macros.mk").write_text("\n".join(lines) + "\n")

    # Plain lists for the synthesis and check scripts
    (out_dir / "names.txt").write_text("\n".join(names) + "\n")
    (out_dir / "lefs.txt").write_text("\n".join(str(release / "lef" / f"{n}.lef") for n in names) + "\n")
    for key, corner in CORNERS.items():
        files = "\n".join(str(release / "lib" / f"{n}_{corner}.lib") for n in names)
        (out_dir / f"{key.lower()}_libs.txt").write_text(files + "\n")

    print(f"setup_macros: {len(names)} macros from {release}")
    for name in dropped:
        print(f"setup_macros: {name} withdrawn, left out")


if __name__ == "__main__":
    main()
