"""Bad input of the stricter antenna deck: one gate whose poly runs by a
contact onto 30 um2 of Metal1, a ratio of 230 against 200, with no diode.

usage: antenna_strict_long_wire.py OUT.gds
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


box(1, 0.0, 0.0, 1.0, 1.0)        # Activ
box(5, 0.435, -0.5, 0.565, 1.5)   # GatPoly across it: a gate of 0.13 um2
box(5, 0.35, 1.5, 0.65, 1.8)      # poly landing beyond the active area
box(6, 0.42, 1.57, 0.58, 1.73)    # Cont on the landing
box(8, 0.35, 1.5, 100.35, 1.8)    # Metal1 of 30 um2 on the contact
layout.write(sys.argv[1])
print(f"antenna_strict_long_wire: wrote {sys.argv[1]}")
