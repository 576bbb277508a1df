"""Bad input of the stricter antenna deck: one gate whose poly runs by a
contact onto 30 um2 of Metal1, a ratio of 230 against 200, and a diode of
1 um2 that joins that Metal1 only through Metal2. The kit's own deck counts
the diode from Metal1 up and passes the gate.

usage: antenna_strict_diode_above.py OUT.gds
"""

import sys

from antenna_gate import ACTIV, CONT, METAL1, METAL2, VIA1, write_case

if len(sys.argv) != 2:
    sys.exit(__doc__)
write_case(sys.argv[1], [
    (ACTIV, 102.0, 1.0, 103.0, 2.0),        # an n diffusion of 1 um2, the diode
    (CONT, 102.42, 1.57, 102.58, 1.73),     # contact on it
    (METAL1, 102.3, 1.5, 102.7, 1.8),       # its own Metal1
    (VIA1, 100.0, 1.555, 100.19, 1.745),    # Via1 at the wire's end
    (VIA1, 102.4, 1.555, 102.59, 1.745),    # Via1 on the diode's Metal1
    (METAL2, 99.9, 1.5, 102.7, 1.8),        # Metal2 that joins the two
])
print(f"antenna_strict_diode_above: wrote {sys.argv[1]}")
