"""The first M7 strap of VDD narrowed to a tenth of its width."""
import os
import re
import shutil
import sys

VERDICT = "^row_drop: FAIL: .*VDD [0-9.]+% at the VDD crossing of u_east"

source, currents, out = sys.argv[1:4]
text = open(source).read()
start = text.index("\n    - VDD (", text.index("\nSPECIALNETS"))
strap = re.compile(r"((?:\+ ROUTED|NEW) M7 )(\d+)( \+ SHAPE STRIPE \( \d+ \d+ \) \( \d+ \d+ \))")
match = strap.search(text, start)
if not match or int(match.group(2)) < 100:
    sys.exit(f"row_drop_narrow_strap: no wide M7 strap of VDD in {source}")
narrow = text[:match.start()] + match.group(1) + str(int(match.group(2)) // 10) + match.group(3) + text[match.end():]
os.makedirs(os.path.join(out, "ir"), exist_ok=True)
open(os.path.join(out, "final.def"), "w").write(narrow)
for net in ("VDD", "VSS"):
    shutil.copy(os.path.join(currents, f"{net}.current.csv"), os.path.join(out, "ir"))
