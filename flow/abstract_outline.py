import re
import sys

import pya


# KLayout ends a script with status 0 and no word on sys.exit(message), so failures go through here.
def fail(message):
    print(f"abstract_outline: {message}", file=sys.stderr)
    sys.exit(1)


# DIE OUTLINE
outline_points = None
with open(def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            outline_points = [pya.Point(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
if outline_points is None:
    fail(f"no DIEAREA in {def_file}")
if len(outline_points) == 2:
    outline_polygon = pya.Polygon(pya.Box(*outline_points))
else:
    outline_polygon = pya.Polygon(outline_points)
outline = pya.Region(outline_polygon)
notch = pya.Region(outline.bbox()) - outline


def microns(value):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


# ROUTING LAYERS
# Every routing layer from the lowest up to the top signal layer is blocked over the whole L.
routing = []
spacing = {}
layer = None
with open(tech_lef) as tech:
    for line in tech:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing.append(layer)
        elif layer and words[:1] == ["SPACING"] and len(words) == 3 and layer not in spacing:
            spacing[layer] = round(float(words[1]) * units)
top_signal = signal_layers.split("-")[-1]
if top_signal not in routing:
    fail(f"{top_signal} is no routing layer of {tech_lef}")
covered = routing[:routing.index(top_signal) + 1]

# RAW ABSTRACT
text = open(raw).read()
obs_start = text.index("\n  OBS\n")
obs_end = text.index("\n  END\n", obs_start)
header_end = text.index("\nMACRO ")


def rects(block):
    shapes = {}
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            shapes.setdefault(layer, pya.Region())
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
            shapes[layer].insert(pya.Box(x0, y0, x1, y1))
    return shapes


pins = rects(text[header_end:obs_start])
obstructions = rects(text[obs_start:obs_end])


# PIN WINDOWS
# A pin on a blocked layer keeps a window open from its shape out to the nearest outline edge,
# wide by the layer's spacing on each side, so the chip's router reaches it and nothing else.
# The pins on the notch's faces stop short of it, and their window spans that gap.
def window(box, clearance):
    best = None
    for edge in outline_polygon.each_edge():
        if edge.p1.y == edge.p2.y and min(edge.p1.x, edge.p2.x) <= box.left and box.right <= max(edge.p1.x, edge.p2.x):
            line = edge.p1.y
            reach = pya.Box(box.left, min(box.bottom, line), box.right, max(box.top, line))
        elif edge.p1.x == edge.p2.x and min(edge.p1.y, edge.p2.y) <= box.bottom and box.top <= max(edge.p1.y, edge.p2.y):
            line = edge.p1.x
            reach = pya.Box(min(box.left, line), box.bottom, max(box.right, line), box.top)
        else:
            continue
        if best is None or reach.area() < best.area():
            best = reach
    if best is None:
        fail(f"the pin at {box} faces no edge of the outline")
    return best.enlarged(clearance, clearance)


lines = ["  OBS"]
kept = []
dropped = []
for layer in covered:
    windows = pya.Region()
    for box in pins.get(layer, pya.Region()).each():
        windows.insert(window(box.bbox(), spacing[layer]))
    blocked = (outline - windows).merged()
    lines.append(f"    LAYER {layer} ;")
    for piece in blocked.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids).each():
        if not piece.is_box():
            fail(f"{layer} obstruction is not a rectangle: {piece}")
        box = piece.bbox()
        lines.append(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
    uncovered = outline - blocked - pins.get(layer, pya.Region())
    print(f"abstract_outline: {layer} blocked over the L but {windows.count()} pin windows,"
          f" {uncovered.area() / units ** 2:.2f} um2 left open around the pins")

# Layers above the signal layers keep their own shapes, cut back to the L, since the abstract
# writer fills the notch on those too. Implant and other layers that are not routed are left out.
for layer, region in obstructions.items():
    if layer in covered:
        continue
    if layer not in routing:
        dropped.append(layer)
        continue
    clipped = (region & outline).merged()
    if clipped.is_empty():
        continue
    kept.append(layer)
    lines.append(f"    LAYER {layer} ;")
    for piece in clipped.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids).each():
        box = piece.bbox()
        lines.append(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
print(f"abstract_outline: kept as the abstract writer gives them: {', '.join(kept) or 'no layer'}")
print(f"abstract_outline: left out: {', '.join(sorted(dropped)) or 'nothing'}")

# PINS AGAINST THE DEF
# Every pin of the abstract must be the routed design's, on the same layer and in the same place.
def lef_pins(block):
    found = {}
    name = layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:2] == ["END", name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            found.setdefault(name, set()).add((layer, *(round(float(value) * units) for value in words[1:5])))
    return found


def def_pins(path):
    found = {}
    name = None
    shapes = []
    with open(path) as design:
        for line in design:
            if line.startswith("PINS "):
                break
        for line in design:
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                shapes = []
            elif words[:2] == ["+", "LAYER"]:
                x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))[:4])
                shapes.append((words[2], x0, y0, x1, y1))
            elif words[:1] == ["+"] and words[1] in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[3]), int(words[4])
                if words[6] != "N":
                    fail(f"pin {name} is placed {words[6]}, which this script does not turn")
                found[name] = {(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in shapes}
    return found


routed_pins = def_pins(def_file)
abstract_pins = lef_pins(text[header_end:obs_start])
differing = sorted(name for name in routed_pins.keys() | abstract_pins.keys()
                   if routed_pins.get(name) != abstract_pins.get(name))
if not routed_pins or differing:
    fail(f"{len(differing)} of {len(routed_pins)} pins differ from the DEF, such as {differing[:3]}")
print(f"abstract_outline: all {len(routed_pins)} pins on the layers and at the places of the DEF")

# NOTCH
for layer, region in pins.items():
    if not (region & notch).is_empty():
        fail(f"a pin on {layer} lies in the notch")

# HEADER
# The abstract writer's first line names the tool and its build, so the project's own replaces it.
points = " ".join(f"({microns(point.x)} {microns(point.y)})" for point in outline_polygon.each_point_hull())
head = text[:header_end + 1]
head = re.sub(r"\A#[^\n]*generated-by:[^\n]*\n", "", head)
head = (f"# Generated by flow/abstract_outline.py (make views) from the abstract of the routed layout.\n"
        f"# The outline is the L {points}. SIZE is its bounding box, and the notch holds no shape.\n" + head)

with open(out, "w") as abstract:
    abstract.write(head + text[header_end + 1:obs_start + 1] + "\n".join(lines) + text[obs_end:])
print(f"abstract_outline: wrote {out}")
