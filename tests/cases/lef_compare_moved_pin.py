#!/usr/bin/env python3
import sys
from decimal import Decimal

# One signal pin moved along its edge by the pin pitch onto a free track, as
# a pin placement that drifted between two builds of the layout.
source, copy = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)

pins = []
pin = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"] and len(words) == 2:
        pin = {"name": words[1], "use": None, "layer": None, "rects": []}
        pins.append(pin)
    elif pin and words[:1] == ["USE"]:
        pin["use"] = words[1]
    elif pin and words[:1] == ["LAYER"]:
        pin["layer"] = words[1]
    elif pin and words[:1] == ["RECT"]:
        pin["rects"].append((index, pin["layer"], [Decimal(word) for word in words[1:5]]))
    elif pin and words == ["END", pin["name"]]:
        pin = None

# pins on one edge share their layer and their extent across the edge
edges = {}
for pin in pins:
    for _, layer, (x1, y1, x2, y2) in pin["rects"]:
        axis = 0 if x2 - x1 < y2 - y1 else 1
        across = (y1, y2) if axis == 0 else (x1, x2)
        edges.setdefault((layer, axis, across), set()).add((x1, y1)[axis])

for pin in pins:
    if pin["use"] != "SIGNAL" or len(pin["rects"]) != 1:
        continue
    index, layer, (x1, y1, x2, y2) = pin["rects"][0]
    axis = 0 if x2 - x1 < y2 - y1 else 1
    tracks = sorted(edges[(layer, axis, (y1, y2) if axis == 0 else (x1, x2))])
    steps = [high - low for low, high in zip(tracks, tracks[1:])]
    if not steps:
        continue
    pitch = min(steps)
    if (x1, y1)[axis] + pitch in tracks:
        continue
    moved = [x1 + pitch, y1, x2 + pitch, y2] if axis == 0 else [x1, y1 + pitch, x2, y2 + pitch]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = f"{indent}RECT {' '.join(str(value) for value in moved)} ;\n"
    break
else:
    sys.exit(f"lef_compare_moved_pin: no signal pin of {source} has a free track one pitch away")

open(copy, "w").writelines(lines)
print(f"lef_compare_moved_pin: pin {pin['name']} on {layer} moved by {pitch} um "
      f"in {'x' if axis == 0 else 'y'} to {' '.join(str(value) for value in moved)}")
