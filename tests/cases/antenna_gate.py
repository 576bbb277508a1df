"""The single gate that the stricter antenna deck's bad inputs share: a gate
of 0.13 um2 whose poly runs by a contact onto 30 um2 of Metal1, a ratio of
230 against 200. Each case adds its own shapes and writes the GDS.
"""

import klayout.db as db

# layer numbers of the kit's GDS
ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = 1, 5, 6, 8, 10, 19


def write_case(path, extra=()):
    """Write the gate on its Metal1, with (layer, x1, y1, x2, y2) boxes more, to path."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    boxes = [
        (ACTIV, 0.0, 0.0, 1.0, 1.0),          # the active area
        (GATPOLY, 0.435, -0.5, 0.565, 1.5),   # poly across it: a gate of 0.13 um2
        (GATPOLY, 0.35, 1.5, 0.65, 1.8),      # poly landing beyond the active area
        (CONT, 0.42, 1.57, 0.58, 1.73),       # contact on the landing
        (METAL1, 0.35, 1.5, 100.35, 1.8),     # Metal1 of 30 um2 on the contact
    ] + list(extra)
    for layer, x1, y1, x2, y2 in boxes:
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(path)
