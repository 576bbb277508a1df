"""The instance level's VDD current file cut off in the middle of a line."""
import os
import shutil
import sys

VERDICT = "^row_drop: error: .*unread line"

source, currents, out = sys.argv[1:4]
os.makedirs(os.path.join(out, "ir"), exist_ok=True)
shutil.copy(source, os.path.join(out, "final.def"))
text = open(os.path.join(currents, "VDD.current.csv")).read()
cut = text.index("\n", len(text) // 2) + 12
open(os.path.join(out, "ir", "VDD.current.csv"), "w").write(text[:cut])
shutil.copy(os.path.join(currents, "VSS.current.csv"), os.path.join(out, "ir"))
