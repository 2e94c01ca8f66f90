#!/usr/bin/env python3
"""Writes the RTL file lists of designs/obc_tile.json and designs/obc_top.json from rtl/."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
rtl = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").glob("*.sv"))
packages = ["rtl/obc_pkg.sv", "rtl/obc_top_pkg.sv"]
tile = ["rtl/obc_pkg.sv", "rtl/obc_clock_gate.sv"] + [f for f in rtl if f.startswith("rtl/obc_tile")]
top = packages + [f for f in rtl if f not in packages]

check = "--check" in sys.argv
stale = []
for name, files in (("obc_tile", tile), ("obc_top", top)):
    path = root / "designs" / f"{name}.json"
    design = json.loads(path.read_text())
    if design["files"] != files:
        stale.append(name)
        design["files"] = files
        if not check:
            path.write_text(json.dumps(design, indent=2) + "\n")
if check and stale:
    sys.exit(f"file lists out of date: {', '.join(stale)} (run scripts/design_files.py)")
