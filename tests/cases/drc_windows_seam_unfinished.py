#!/usr/bin/env python3
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "runs"))
import drc_windows

# A copy of a draw of the row that was cut off while the deck ran on a window
# of the seam: its window file is there, its log lacks the deck's last line
# and its marker database is empty. The other files are links.
if len(sys.argv) != 8 or sys.argv[3] != "--gds" or sys.argv[5] != "--seam":
    sys.exit("usage: drc_windows_seam_unfinished.py SOURCE COPY --gds GDS --seam DEF LEF")
source, copy = (os.path.abspath(path) for path in sys.argv[1:3])
gds, def_path, lef_path = sys.argv[4], sys.argv[6], sys.argv[7]
try:
    draw = drc_windows.read_draw("source", source, gds)
    grid = drc_windows.Grid(draw["gds"], draw["total"])
    placed = drc_windows.place_windows(grid, draw)
    seam = set(drc_windows.Seam(def_path, lef_path).windows(grid))
except drc_windows.RecordError as error:
    sys.exit(f"drc_windows_seam_unfinished: {error}")
on_seam = sorted(number for number, index in placed.items() if index in seam)
if not on_seam:
    sys.exit(f"drc_windows_seam_unfinished: {source} reached no window on the seam")

if os.path.lexists(copy):
    shutil.rmtree(copy)
os.makedirs(os.path.join(copy, "drc"))
os.symlink(os.path.join(source, "report.json"), os.path.join(copy, "report.json"))
cut = f"window{on_seam[0]}"
for name in os.listdir(os.path.join(source, "drc")):
    if name not in (f"{cut}.log", f"{cut}.lyrdb"):
        os.symlink(os.path.join(source, "drc", name), os.path.join(copy, "drc", name))
open(os.path.join(copy, "drc", f"{cut}.log"), "w").close()
open(os.path.join(copy, "drc", f"{cut}.lyrdb"), "w").close()
print(f"drc_windows_seam_unfinished: {cut} of {source} left unfinished")
