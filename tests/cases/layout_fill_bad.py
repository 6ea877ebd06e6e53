# Bad input for scripts/fill_active.py: a 600 x 400 um teide_sgw whose one
# cell covers all but a 2 um ring, at about 10% Activ and Metal2 and 80%
# Metal4. Fill cannot reach 35% Activ or Metal2 there, nor bring Metal4 under
# 60%. Written at test time:
#   klayout -b -r tests/cases/layout_fill_bad.py -rd output=OUT.gds

import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db

output = globals().get("output") or (sys.argv[1] if len(sys.argv) > 1 else None)
if not output:
    print("layout_fill_bad: no output given (-rd output=...)")
    sys.exit(1)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("teide_sgw")
block = layout.create_cell("teide_fill_blocker")

outline = layout.layer(189, 4)
activ = layout.layer(1, 0)
poly = layout.layer(5, 0)
metal2 = layout.layer(10, 0)
metal4 = layout.layer(50, 0)

# Blocker: Activ stripes at 10% and GatPoly at 5% of its area, Metal2 at
# 10% and Metal4 at 80%
block.shapes(outline).insert(db.DBox(0, 0, 596, 396))
for step in range(39):
    y = 3 + step * 10
    block.shapes(activ).insert(db.DBox(3, y, 593, y + 1))
    block.shapes(poly).insert(db.DBox(3, y + 3, 593, y + 3.5))
for step in range(59):
    x = 3 + step * 10
    block.shapes(metal2).insert(db.DBox(x, 3, x + 1, 393))
    block.shapes(metal4).insert(db.DBox(x, 3, x + 8, 393))

top.shapes(outline).insert(db.DBox(0, 0, 600, 400))
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(2, 2))))

layout.write(output)
print(f"layout_fill_bad: wrote {output}")
