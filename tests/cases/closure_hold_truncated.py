#!/usr/bin/env python3
import os
import re
import shutil
import sys

# Every hold report of a sign-off folder cut just before the slack line of its
# last path, as a run stopped while writing its reports leaves them. The other
# reports of the copy are links to the original folder.
source, copy = (os.path.abspath(path) for path in sys.argv[1:3])
if not os.path.isfile(os.path.join(source, "report.json")):
    sys.exit(f"closure_hold_truncated: {source} is no sign-off folder")
if os.path.lexists(copy):
    shutil.rmtree(copy)
os.makedirs(copy)

for entry in os.listdir(source):
    if entry != "timing":
        os.symlink(os.path.join(source, entry), os.path.join(copy, entry))

cut = 0
for folder, _, names in os.walk(os.path.join(source, "timing")):
    target = os.path.join(copy, os.path.relpath(folder, source))
    os.makedirs(target, exist_ok=True)
    for name in names:
        if name != "hold.rpt":
            os.symlink(os.path.join(folder, name), os.path.join(target, name))
            continue
        lines = open(os.path.join(folder, name)).readlines()
        slacks = [index for index, line in enumerate(lines) if re.search(r"\sslack \(", line)]
        if not slacks:
            sys.exit(f"closure_hold_truncated: {folder}/{name} has no slack line to cut before")
        open(os.path.join(target, name), "w").writelines(lines[:slacks[-1]])
        cut += 1

if not cut:
    sys.exit(f"closure_hold_truncated: {source} holds no hold report")
print(f"closure_hold_truncated: {cut} hold reports cut before their last slack line in {copy}")
