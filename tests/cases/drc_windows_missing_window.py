#!/usr/bin/env python3
import os
import shutil
import sys

# A copy of a sign-off DRC draw whose last window file is gone, as a run cut
# off while writing its windows leaves it. The other files are links.
source, copy = (os.path.abspath(path) for path in sys.argv[1:3])
if not os.path.isfile(os.path.join(source, "report.json")):
    sys.exit(f"drc_windows_missing_window: {source} is no sign-off folder")
if os.path.lexists(copy):
    shutil.rmtree(copy)
os.makedirs(os.path.join(copy, "drc"))
os.symlink(os.path.join(source, "report.json"), os.path.join(copy, "report.json"))
names = sorted(os.listdir(os.path.join(source, "drc")))
windows = sorted(int(name[6:-4]) for name in names if name.startswith("window") and name.endswith(".gds"))
if not windows:
    sys.exit(f"drc_windows_missing_window: {source} has no windows")
for name in names:
    if name != f"window{windows[-1]}.gds":
        os.symlink(os.path.join(source, "drc", name), os.path.join(copy, "drc", name))
