"""The chip's M7 straps over the east instance taken out, with their vias to the M8 pins."""
import os
import re
import shutil
import sys

VERDICT = "^row_drop: error: .*not connected to the supply pins"

source, currents, out = sys.argv[1:4]
text = open(source).read()
east = int(re.search(r"- u_east \S+ .*?(?:FIXED|PLACED) \( (-?\d+) ", text).group(1))
start, end = text.index("\nSPECIALNETS"), text.index("\nEND SPECIALNETS")
kept, removed = [], 0
for line in text[start:end].split("\n"):
    wire = re.match(r"\s*(?:\+ ROUTED|NEW) M7 \d+ .*?\( (\d+) ", line)
    if wire and int(wire.group(1)) > east:
        removed += 1
        if line.rstrip().endswith(";"):
            kept.append("      ;")
        continue
    kept.append(line)
if not removed:
    sys.exit(f"row_drop_no_straps: no M7 wire east of {east} in {source}")
os.makedirs(os.path.join(out, "ir"), exist_ok=True)
open(os.path.join(out, "final.def"), "w").write(text[:start] + "\n".join(kept) + text[end:])
for net in ("VDD", "VSS"):
    shutil.copy(os.path.join(currents, f"{net}.current.csv"), os.path.join(out, "ir"))
