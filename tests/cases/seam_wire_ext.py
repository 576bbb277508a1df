"""A row whose wire on one seam net's pins reaches 1 um past the west pin
by the extension stated at its first point."""
import re
import sys

text = open(sys.argv[1]).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
match = re.search(r"\n    - \S+ \( u_west ref_out_data\[3\] \) \( u_east ref_in_data\[3\] \)[^;]*?\+ ROUTED \S+ \( \d+ \d+( )\)", text, re.S)
if not units or not match:
    sys.exit("seam_wire_ext: no wire on the seam net of ref_data[3]")
open(sys.argv[2], "w").write(text[:match.start(1)] + " " + units.group(1) + " " + text[match.end(1):])
