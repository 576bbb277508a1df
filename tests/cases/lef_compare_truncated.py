#!/usr/bin/env python3
import sys

# The view cut halfway through its obstructions, as a writer that stopped
# leaves it.
source, copy = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)

starts = [index for index, line in enumerate(lines) if line.split() == ["OBS"]]
if not starts:
    sys.exit(f"lef_compare_truncated: no OBS section in {source}")
cut = (starts[0] + len(lines)) // 2

open(copy, "w").writelines(lines[:cut])
print(f"lef_compare_truncated: {len(lines) - cut} of {len(lines)} lines cut off at line {cut + 1}")
