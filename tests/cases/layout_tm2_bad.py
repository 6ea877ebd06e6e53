# Writes the GDS for make check-tm2-bad: one TopMetal2 pair that breaks TM2.bR and two that keep it
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
TOPMETAL1 = (126, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout_tm2_bad")
pair = layout.create_cell("layout_tm2_pair")
topmetal2 = layout.layer(*TOPMETAL2)
topmetal1 = layout.layer(*TOPMETAL1)


def line(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


# Bad: 6 um wide, 4 um apart, side by side for 60 um, drawn in a subcell
# placed at (100, 200) so that the check must flatten it
line(pair, topmetal2, 0, 0, 6, 60)
line(pair, topmetal2, 10, 0, 16, 60)
top.insert(db.DCellInstArray(pair.cell_index(), db.DTrans(db.DVector(100, 200))))

# Good: 6 um apart over 60 um
line(top, topmetal2, 200, 200, 206, 260)
line(top, topmetal2, 212, 200, 218, 260)

# Good: 4 um apart over only 40 um
line(top, topmetal2, 300, 200, 306, 260)
line(top, topmetal2, 310, 220, 316, 280)

# Good: narrow lines, 4.8 um wide and 4 um apart over 60 um
line(top, topmetal2, 400, 200, 404.8, 260)
line(top, topmetal2, 408.8, 200, 413.6, 260)

# Not TopMetal2: the bad pair again on TopMetal1
line(top, topmetal1, 100, 400, 106, 460)
line(top, topmetal1, 110, 400, 116, 460)

layout.write(sys.argv[1])
