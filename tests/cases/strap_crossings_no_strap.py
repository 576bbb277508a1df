#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "handoff"))
from strap_crossings import KITS

# The ground net's top straps left out of the DEF, as a grid whose last stage
# stopped before the top layer. The wires on the lower layers stay.
kit, source, copy = sys.argv[1:4]
layer = KITS[kit]["top"]
lines = open(source).read().splitlines(keepends=True)

net, dropped, restart = None, 0, False
kept = []
for line in lines:
    words = line.split()
    if words[:1] == ["-"]:
        net = "GROUND" if "USE GROUND" in line else words[1]
    if net == "GROUND" and re.match(rf"\s*(\+ ROUTED|NEW) {layer} ", line):
        restart |= line.lstrip().startswith("+ ROUTED")
        dropped += 1
    elif restart and words[:1] == ["NEW"]:
        kept.append(line.replace("NEW", "+ ROUTED", 1))
        restart = False
    else:
        kept.append(line)
    if line.rstrip().endswith(";"):
        net = None

if not dropped:
    sys.exit(f"strap_crossings_no_strap: no {layer} strap of the ground net in {source}")
open(copy, "w").writelines(kept)
