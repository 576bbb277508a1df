#!/usr/bin/env python3
import sys

# A 1 um square in the notch on the layer of the first pin, as a wire that
# the router left outside the outline. The chip routes the notch and must
# see it.
source, copy = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)

layer = None
outline = None
in_overlap = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = layer or words[1]
        in_overlap = words[1] == "OVERLAP"
    elif in_overlap and words[:1] == ["POLYGON"]:
        outline = index
        break
if outline is None:
    sys.exit(f"lef_compare_notch_obstruction: no outline polygon in {source}")

values = [float(word) for word in lines[outline].split()[1:-1]]
vertices = list(zip(values[::2], values[1::2]))


def inside(x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(vertices, vertices[1:] + vertices[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


left, right = min(x for x, _ in vertices), max(x for x, _ in vertices)
bottom, top = min(y for _, y in vertices), max(y for _, y in vertices)
for corner_x, corner_y, step_x, step_y in ((left, bottom, 1, 1), (right, bottom, -1, 1),
                                           (left, top, 1, -1), (right, top, -1, -1)):
    x1, y1 = corner_x + step_x, corner_y + step_y
    x2, y2 = x1 + step_x, y1 + step_y
    if not inside((x1 + x2) / 2, (y1 + y2) / 2):
        break
else:
    sys.exit(f"lef_compare_notch_obstruction: the outline of {source} has no notch at a corner")

rect = f"{min(x1, x2):g} {min(y1, y2):g} {max(x1, x2):g} {max(y1, y2):g}"
lines[outline + 1:outline + 1] = [f"    LAYER {layer} ;\n", f"      RECT {rect} ;\n"]

open(copy, "w").writelines(lines)
print(f"lef_compare_notch_obstruction: {layer} RECT {rect} added in the notch")
