#!/usr/bin/env python3
import os
import re
import sys
from decimal import Decimal

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "handoff"))
from strap_crossings import KITS

# The power net's first top strap cut short so that it ends under the middle
# of a chip strap, which then meets only half its width.
kit, source, copy = sys.argv[1:4]
chip = KITS[kit]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
first, pitch = (int(Decimal(value) * units) for value in (chip["first"]["POWER"], chip["pitch"]))
along = 0 if chip["axis"] == "x" else 1
path = re.compile(rf"((?:\+ ROUTED|NEW) {chip['top']} \d+ (?:\+ SHAPE \w+ )?)\( (\d+) (\d+) \) \( (\d+) (\d+) \)")

lines = text.splitlines(keepends=True)
net, done = None, False
for index, line in enumerate(lines):
    if line.split()[:1] == ["-"]:
        net = "POWER" if "USE POWER" in line else None
    match = path.search(line) if net == "POWER" and not done else None
    if match:
        ends = [int(value) for value in match.groups()[1:]]
        start, end = sorted((ends[along], ends[2 + along]))
        centres = [first + step * pitch for step in range(100) if start < first + step * pitch < end]
        ends[2 + along if ends[2 + along] == end else along] = centres[-1]
        lines[index] = line[:match.start()] + match.group(1) + "( {} {} ) ( {} {} )".format(*ends) + line[match.end():]
        done = True

if not done:
    sys.exit(f"strap_crossings_short_strap: no {chip['top']} strap of the power net in {source}")
open(copy, "w").writelines(lines)
