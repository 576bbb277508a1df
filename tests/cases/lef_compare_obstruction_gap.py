#!/usr/bin/env python3
import sys

# The largest obstruction inside the outline taken away, as a gap that an
# abstract written wire by wire leaves open to the chip's router.
source, copy = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)

in_obstruction = False
layer = None
largest = None
for index, line in enumerate(lines):
    words = line.split()
    if words == ["OBS"]:
        in_obstruction = True
    elif in_obstruction and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obstruction and layer != "OVERLAP" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        area = abs(x2 - x1) * abs(y2 - y1)
        if largest is None or area > largest[0]:
            largest = (area, index, layer)
if largest is None:
    sys.exit(f"lef_compare_obstruction_gap: no obstruction rectangle in {source}")

area, index, layer = largest
removed = lines.pop(index).split()
open(copy, "w").writelines(lines)
print(f"lef_compare_obstruction_gap: {layer} RECT {' '.join(removed[1:5])} ({area:.6g} um2) taken away")
