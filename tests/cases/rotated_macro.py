#!/usr/bin/env python3
# Writes a copy of a placed DEF with one SRAM turned R90, an input that the floorplan check must refuse.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
sram = re.compile(r"^(\s+- \S+ fakeram_256x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;)", re.M)
text, count = sram.subn(lambda found: found.group(1) + "W" + found.group(3), text, count=1)
if count != 1:
    sys.exit(f"{source} holds no placed fakeram_256x64 to turn")
with open(target, "w") as handle:
    handle.write(text)
