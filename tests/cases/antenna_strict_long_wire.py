"""Bad input of the stricter antenna deck: one gate whose poly runs by a
contact onto 30 um2 of Metal1, a ratio of 230 against 200, with no diode.

usage: antenna_strict_long_wire.py OUT.gds
"""

import sys

from antenna_gate import write_case

if len(sys.argv) != 2:
    sys.exit(__doc__)
write_case(sys.argv[1])
print(f"antenna_strict_long_wire: wrote {sys.argv[1]}")
