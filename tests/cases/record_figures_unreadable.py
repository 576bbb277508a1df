#!/usr/bin/env python3
import os
import sys

# A sign-off report cut off while it was written, after the name of its
# first figure.
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, "report.json"), "w") as report:
    report.write('{\n  "name": "teq_asap7",\n  "figures": {\n    "cell_area_um2"')
print(f"record_figures_unreadable: report cut inside its figures in {folder}")
