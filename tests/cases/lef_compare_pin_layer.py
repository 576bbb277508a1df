#!/usr/bin/env python3
import sys

# One signal pin drawn with the same rectangle on the other pin layer, as a
# pin placed with the layer of the neighbouring edge.
source, copy = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)

pin = None
use = None
layers = []
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"] and len(words) == 2:
        pin, use = words[1], None
    elif pin and words[:1] == ["USE"]:
        use = words[1]
    elif pin and use == "SIGNAL" and words[:1] == ["LAYER"]:
        layers.append((index, pin, words[1]))
    elif pin and words == ["END", pin]:
        pin = None

names = sorted({layer for _, _, layer in layers})
if len(names) < 2:
    sys.exit(f"lef_compare_pin_layer: the signal pins of {source} use only {' '.join(names) or 'no layer'}")
index, pin, layer = layers[0]
other = names[1] if layer == names[0] else names[0]
lines[index] = lines[index].replace(layer, other, 1)

open(copy, "w").writelines(lines)
print(f"lef_compare_pin_layer: pin {pin} moved from {layer} to {other}")
