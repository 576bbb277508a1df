#!/usr/bin/env python3
import re
import sys

# The view as the functional model alone, the way the views were written
# before they held the shift mode: every arc of shift mode is taken out,
# the functional ones are kept for every mode.
def group_end(text, start):
    depth = 0
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    sys.exit("views_func_only: unbalanced braces")


source, copy = sys.argv[1:3]
text = open(source).read()

definition = re.search(r"^[ \t]*mode_definition\s*\(\s*\w+\s*\)\s*\{", text, re.M)
if not definition:
    sys.exit(f"views_func_only: {source} defines no modes")
text = text[:definition.start()] + text[group_end(text, definition.end() - 1):].lstrip("\n")

removed = 0
pieces = []
at = 0
for timing in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", text, re.M):
    if timing.start() < at:
        continue
    close = group_end(text, timing.end() - 1)
    if close < len(text) and text[close] == "\n":
        close += 1
    if re.search(r'^\s*mode\s*\(\s*\w+\s*,\s*"?shift"?\s*\)\s*;', text[timing.start():close], re.M):
        pieces.append(text[at:timing.start()])
        at = close
        removed += 1
pieces.append(text[at:])
text = re.sub(r'^\s*mode\s*\(\s*\w+\s*,\s*"?func"?\s*\)\s*;\n', "", "".join(pieces), flags=re.M)

if removed == 0:
    sys.exit(f"views_func_only: no arc of shift mode in {source}")
open(copy, "w").write(text)
print(f"views_func_only: {removed} arcs of shift mode taken out")
