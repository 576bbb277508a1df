#!/usr/bin/env python3
import re
import sys

# The late clock-to-output delay of ahb_readyout 20% long at the last clock
# slew and the last load only, so that the view is right at every other
# condition of the grid. Rise and fall both change, since either can be the
# worst edge.
PORT = "ahb_readyout"
SCALE = 1.2


def group_end(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit("views_last_entry: unbalanced braces")


def lengthen_last(table):
    values = table.group()
    last = list(re.finditer(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values))[-1]
    return values[:last.start()] + f"{SCALE * float(last.group()):.6g}" + values[last.end():]


source, copy = sys.argv[1:3]
text = open(source).read()
pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(PORT)}"?\s*\)\s*\{{', text)
if not pin:
    sys.exit(f"views_last_entry: no pin {PORT} in {source}")
end = group_end(text, pin.end() - 1)
block = text[pin.start():end]

edited = 0
pieces = []
at = 0
for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
    close = group_end(block, timing.end() - 1)
    group = block[timing.start():close]
    if "sdf_cond" in group or not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
        continue
    for table in ("cell_rise", "cell_fall"):
        found = re.search(rf"\b{table}\s*\(\s*\w+\s*\)\s*\{{\s*values\s*\(.*?\)\s*;", group, flags=re.S)
        if not found:
            sys.exit(f"views_last_entry: no {table} table in the late arc of {PORT}")
        group = group[:found.start()] + lengthen_last(found) + group[found.end():]
        edited += 1
    pieces.append(block[at:timing.start()] + group)
    at = close
pieces.append(block[at:])

if edited != 2:
    sys.exit(f"views_last_entry: found {edited} late tables of {PORT} in {source}, not 2")
open(copy, "w").write(text[:pin.start()] + "".join(pieces) + text[end:])
print(f"views_last_entry: the last entry of {edited} late tables of {PORT} lengthened by {100 * (SCALE - 1):.0f}%")
