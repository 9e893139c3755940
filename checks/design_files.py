#!/usr/bin/env python3
"""Writes the file list of design.json from rtl/ (the top last)."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design_path = root / "design.json"
design = json.loads(design_path.read_text())

files = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv") if path.name != "intra_sao.sv")
files.append("rtl/intra_sao.sv")
bench = sorted(str(path.relative_to(root)) for path in (root / "tb").glob("*.sv") if path.name != "intra_sao_tb.sv")
bench.append("tb/intra_sao_tb.sv")

changed = design["files"] != files or design["bench"]["files"] != bench
design["files"] = files
design["bench"]["files"] = bench
if "--check" in sys.argv:
    if changed:
        print("design.json: the file lists differ from rtl/ and tb/")
        sys.exit(1)
    sys.exit(0)
design_path.write_text(json.dumps(design, indent=2) + "\n")
