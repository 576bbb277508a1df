#!/usr/bin/env python3
# The abstract writer obstructs the whole bounding box, the converter notch
# included. Obstructions are cut back to the die polygon of the layout's DEF,
# so that the chip can use the notch, and the polygon is stated on the
# OVERLAP layer, as LEF describes a block that is not a rectangle.

import re
import sys

lef_in, def_file, lef_out = sys.argv[1:4]

layout = open(def_file).read()
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", layout)
die = re.search(r"DIEAREA\s+(.*?);", layout, re.S)
if not units or not die:
    sys.exit(f"abstract_outline: no units or die area in {def_file}")
scale = float(units.group(1))
polygon = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
if len(polygon) == 2:
    polygon = [polygon[0], (polygon[1][0], polygon[0][1]), polygon[1], (polygon[0][0], polygon[1][1])]
if len(polygon) < 4:
    sys.exit(f"abstract_outline: the die area of {def_file} is not a polygon: {die.group(1)}")


def inside(x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


# the parts of the bounding box outside the polygon, on the grid of its vertices
xs = sorted({x for x, _ in polygon})
ys = sorted({y for _, y in polygon})
notch = []
for left, right in zip(xs, xs[1:]):
    for bottom, top in zip(ys, ys[1:]):
        if not inside((left + right) / 2, (bottom + top) / 2):
            notch.append((left, bottom, right, top))


def cut(rect, hole):
    x1, y1, x2, y2 = rect
    h1, h2, h3, h4 = hole
    if h1 >= x2 or h3 <= x1 or h2 >= y2 or h4 <= y1:
        return [rect]
    pieces = []
    if y1 < h2:
        pieces.append((x1, y1, x2, h2))
    if h4 < y2:
        pieces.append((x1, h4, x2, y2))
    low, high = max(y1, h2), min(y2, h4)
    if x1 < h1:
        pieces.append((x1, low, h1, high))
    if h3 < x2:
        pieces.append((h3, low, x2, high))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


text = open(lef_in).read()
obstruction = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.S | re.M)
if not obstruction:
    sys.exit(f"abstract_outline: no OBS section in {lef_in}")

layers = []
for block in re.split(r"(?=^\s*LAYER\s)", obstruction.group(2), flags=re.M):
    head = re.match(r"\s*LAYER\s+(\S+)\s*;", block)
    if not head:
        continue
    shapes = []
    for coordinates in re.findall(r"RECT\s+([-\d.\s]+);", block):
        pieces = [tuple(float(value) for value in coordinates.split())]
        for hole in notch:
            pieces = [piece for rect in pieces for piece in cut(rect, hole)]
        shapes += pieces
    if re.search(r"POLYGON", block):
        sys.exit(f"abstract_outline: polygon obstruction on {head.group(1)} is not handled")
    if shapes:
        layers.append((head.group(1), shapes))

lines = ["    LAYER OVERLAP ;\n",
         "      POLYGON " + " ".join(f"{x:g} {y:g}" for x, y in polygon) + " ;\n"]
for layer, shapes in layers:
    lines.append(f"    LAYER {layer} ;\n")
    lines += [f"      RECT {x1:g} {y1:g} {x2:g} {y2:g} ;\n" for x1, y1, x2, y2 in shapes]
text = text[:obstruction.start(2)] + "".join(lines) + text[obstruction.end(2):]
open(lef_out, "w").write(text)
print(f"abstract_outline: outline of {len(polygon)} vertices, {len(notch)} notch rectangles kept clear, "
      f"obstructions on {len(layers)} layers")
