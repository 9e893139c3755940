import re
import sys

import pya

# DIE OUTLINE
outline = None
with open(def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            points = [pya.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            outline = pya.Region(pya.Polygon(points) if len(points) > 2 else pya.Box(points[0], points[1]))
            break
if outline is None:
    sys.exit(f"abstract_outline: no DIEAREA in {def_file}")

# OBSTRUCTIONS
# The abstract writer fills the notch on every layer as if it were part of the block, so each
# layer's obstructions are cut back to the die's outline and the notch stays free for its owner.
text = open(raw).read()
start = text.index("\n  OBS\n")
end = text.index("\n  END\n", start)
layers = {}
layer = None
for line in text[start:end].splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        layers.setdefault(layer, pya.Region())
    elif words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (round(float(value) * def_units) for value in words[1:5])
        layers[layer].insert(pya.Box(x0, y0, x1, y1))

lines = ["  OBS"]
for layer, region in layers.items():
    clipped = (region & outline).merged()
    if clipped.is_empty():
        continue
    lines.append(f"    LAYER {layer} ;")
    for box in clipped.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids).each():
        box = box.bbox()
        lines.append(f"     RECT  {box.left / def_units:g} {box.bottom / def_units:g} {box.right / def_units:g} {box.top / def_units:g} ;")

with open(out, "w") as abstract:
    abstract.write(text[:start + 1] + "\n".join(lines) + text[end:])
print(f"abstract_outline: wrote {out}")
