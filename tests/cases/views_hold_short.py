#!/usr/bin/env python3
import re
import sys

# Hold arcs of ahb_sel, ahb_trans[1] and ahb_ready 10% short, as a timer that
# takes two inputs of a gate on one net as switching together first wrote
# them.
PORTS = ("ahb_sel", "ahb_trans[1]", "ahb_ready")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def group_end(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit("views_hold_short: unbalanced braces")


def shorten(table):
    return NUMBER.sub(lambda number: f"{0.9 * float(number.group()):.6g}", table.group())


source, copy = sys.argv[1:3]
text = open(source).read()
edited = 0
for port in PORTS:
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(port)}"?\s*\)\s*\{{', text)
    if not pin:
        sys.exit(f"views_hold_short: no pin {port} in {source}")
    end = group_end(text, pin.end() - 1)
    block = text[pin.start():end]
    pieces = []
    at = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
        close = group_end(block, timing.end() - 1)
        group = block[timing.start():close]
        if re.search(r"timing_type\s*:\s*hold_rising\s*;", group):
            pieces.append(block[at:timing.start()] + re.sub(r"values\s*\(.*?\)\s*;", shorten, group, flags=re.S))
            at = close
            edited += 1
    pieces.append(block[at:])
    text = text[:pin.start()] + "".join(pieces) + text[end:]

if edited < len(PORTS):
    sys.exit(f"views_hold_short: found {edited} hold arcs on {len(PORTS)} ports in {source}")
open(copy, "w").write(text)
print(f"views_hold_short: {edited} hold arcs of {len(PORTS)} ports shortened by 10%")
