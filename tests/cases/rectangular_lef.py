#!/usr/bin/env python3
# Writes a copy of the block's abstract whose obstructions fill its whole bounding box, notch included, an input that the abutment check must refuse.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if size is None or obstructions is None:
    sys.exit(f"{source} holds no SIZE or no OBS section")
width, height = size.groups()
layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obstructions.group(1), re.M)
if not layers:
    sys.exit(f"{source} has an empty OBS section")
filled = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {width} {height} ;\n" for layer in dict.fromkeys(layers))
text = text[:obstructions.start(1)] + filled + text[obstructions.end(1):]
with open(target, "w") as handle:
    handle.write(text)
