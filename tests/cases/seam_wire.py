"""A row with a wire of its own on one seam net."""
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"(\n    - \S+ \( u_west ref_out_data\[3\] \) \( u_east ref_in_data\[3\] \)|\n    - \S+ \( u_east ref_in_data\[3\] \) \( u_west ref_out_data\[3\] \))", text)
if not match:
    sys.exit("seam_wire: no seam net of ref_data[3]")
wired = text[:match.end()] + "\n      + ROUTED M4 ( 10000 10000 ) ( 10400 * )" + text[match.end():]
open(sys.argv[2], "w").write(wired)
