#!/usr/bin/env python3
import os
import shutil
import sys

# A draw in the list whose folder is not there, as a draw that never started
# or was cleaned away leaves it.
source, copy = (os.path.abspath(path) for path in sys.argv[1:3])
if not os.path.isfile(os.path.join(source, "report.json")):
    sys.exit(f"drc_windows_missing_draw: {source} is no sign-off folder")
if os.path.lexists(copy):
    shutil.rmtree(copy)
