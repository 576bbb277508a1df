"""Bad input of the stricter antenna deck: one gate whose poly runs by a
contact onto 30 um2 of Metal1, a ratio of 230 against 200, and a diode of
1 um2 that joins that Metal1 only through Metal2. The kit's own deck counts
the diode from Metal1 up and passes the gate.

usage: antenna_strict_diode_above.py OUT.gds
"""

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit(__doc__)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 1.0, 1.0)          # Activ
box(5, 0.435, -0.5, 0.565, 1.5)     # GatPoly across it: a gate of 0.13 um2
box(5, 0.35, 1.5, 0.65, 1.8)        # poly landing beyond the active area
box(6, 0.42, 1.57, 0.58, 1.73)      # Cont on the landing
box(8, 0.35, 1.5, 100.35, 1.8)      # Metal1 of 30 um2 on the contact
box(1, 102.0, 1.0, 103.0, 2.0)      # an n diffusion of 1 um2, the diode
box(6, 102.42, 1.57, 102.58, 1.73)  # Cont on it
box(8, 102.3, 1.5, 102.7, 1.8)      # its own Metal1
box(19, 100.0, 1.555, 100.19, 1.745)  # Via1 at the wire's end
box(19, 102.4, 1.555, 102.59, 1.745)  # Via1 on the diode's Metal1
box(10, 99.9, 1.5, 102.7, 1.8)      # Metal2 that joins the two
layout.write(sys.argv[1])
print(f"antenna_strict_diode_above: wrote {sys.argv[1]}")
