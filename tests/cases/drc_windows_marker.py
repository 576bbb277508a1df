#!/usr/bin/env python3
import json
import os
import shutil
import sys

# A copy of a sign-off DRC draw whose deck found three markers in a rule that
# stock blocks do not break. The window files are links to the original.
source, copy = (os.path.abspath(path) for path in sys.argv[1:3])
report_path = os.path.join(source, "report.json")
if not os.path.isfile(report_path):
    sys.exit(f"drc_windows_marker: {source} is no sign-off folder")
if os.path.lexists(copy):
    shutil.rmtree(copy)
os.makedirs(copy)
os.symlink(os.path.join(source, "drc"), os.path.join(copy, "drc"))
report = json.load(open(report_path))
check = report["checks"]["drc"]
check["status"] = "fail"
check["figures"]["drc_violations"]["value"] = 3
json.dump(report, open(os.path.join(copy, "report.json"), "w"), indent=1)
