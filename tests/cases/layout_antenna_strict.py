#!/usr/bin/env python3
"""Two small layouts for scripts/check_antenna_strict.py.

One transistor gate (GatPoly across Activ, 0.13 x 1.0 um) with a contact on
its poly outside the Activ and Metal1 over the contact:
  layout_antenna_good: Metal1 only over the contact pad (ratio about 3)
  layout_antenna_bad:  Metal1 plate of 20 x 20 um (ratio about 3,000, the
                       kit's Ant.b limit is 200), with no diode on the net
Usage: layout_antenna_strict.py OUT_DIR
"""

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)


def build(name, plate, out_dir):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.935, -0.5, 1.065, 2.4)
    box(GATPOLY, 0.7, 2.4, 1.3, 3.0)
    box(CONT, 0.92, 2.62, 1.08, 2.78)
    if plate:
        box(METAL1, 0.5, 2.3, 20.5, 22.3)
    else:
        box(METAL1, 0.7, 2.4, 1.3, 3.0)
    path = os.path.join(out_dir, f"{name}.gds")
    layout.write(path)
    print(path)


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    build("layout_antenna_good", False, out_dir)
    build("layout_antenna_bad", True, out_dir)


if __name__ == "__main__":
    main()
