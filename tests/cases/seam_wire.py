"""A row with a wire of its own on one seam net, across the row on the
layer of the net's pins, beside the wire that lies on the pins."""
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"\n    - \S+ \( u_west ref_out_data\[3\] \) \( u_east ref_in_data\[3\] \)|\n    - \S+ \( u_east ref_in_data\[3\] \) \( u_west ref_out_data\[3\] \)", text)
if not match:
    sys.exit("seam_wire: no seam net of ref_data[3]")
layer = re.match(r"[^;]*?\+ ROUTED (\S+)", text[match.end():], re.S)
if not layer:
    sys.exit("seam_wire: the seam net of ref_data[3] has no wire on its pins")
wired = text[:match.end()] + f"\n      + ROUTED {layer.group(1)} ( 10000 10000 ) ( 10400 * )" + text[match.end():]
open(sys.argv[2], "w").write(wired)
