"""A row whose wire on one seam net's pins runs 1 um past the east pin."""
import re
import sys

text = open(sys.argv[1]).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
match = re.search(r"(\n    - \S+ \( u_west ref_out_data\[3\] \) \( u_east ref_in_data\[3\] \)[^;]*?\+ ROUTED \S+ \( \d+ \d+ \) \( )(\d+)( \* \))", text, re.S)
if not units or not match:
    sys.exit("seam_wire_long: no wire on the seam net of ref_data[3]")
longer = str(int(match.group(2)) + int(units.group(1)))
open(sys.argv[2], "w").write(text[:match.start(2)] + longer + text[match.end(2):])
