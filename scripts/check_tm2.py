# TM2.bR (wide TopMetal2 line spacing) on a flattened GDS: make check-tm2
import argparse
import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)
INDUCTOR = (27, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"error: {message}")
    print("TM2.bR FAIL")
    sys.exit(1)


def box_text(box, dbu):
    return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"


def edge_text(edge, dbu):
    return f"({edge.p1.x * dbu:.3f},{edge.p1.y * dbu:.3f})-({edge.p2.x * dbu:.3f},{edge.p2.y * dbu:.3f})"


def parallel_run(pair):
    # Overlap of the second edge's projection onto the first edge's direction
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    def along(point):
        return ((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length
    low = max(0.0, min(along(second.p1), along(second.p2)))
    high = min(length, max(along(second.p1), along(second.p2)))
    return max(0.0, high - low)


def line_index(lines, edge):
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    for index, line in enumerate(lines):
        if line.bbox().contains(middle) and line.inside(middle):
            return index
    return -1


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="", help="top cell; by default the only top cell of the file")
args = parser.parse_args()

# Layout and top cell
if not os.path.isfile(args.gds) or not os.access(args.gds, os.R_OK):
    fail(f"cannot read {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    fail(f"cannot read {args.gds}: {error}")
dbu = layout.dbu

if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
    top = tops[0]
print(f"read {args.gds}, top cell {top.name}, {layout.cells()} cells, dbu {dbu} um")

# Flattened TopMetal2
def flat_region(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))

topmetal2 = flat_region(TOPMETAL2)
inductor = flat_region(INDUCTOR)
merged = topmetal2.merged()
lines = list(merged.each())
if topmetal2.is_empty():
    print(f"TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}: 0 shapes")
else:
    print(f"TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}: {topmetal2.count()} shapes, {len(lines)} merged, "
          f"area {merged.area() * dbu * dbu:.3f} um2, bounding box {box_text(merged.bbox(), dbu)}")

# Metal fill stays out, as in the kit's deck, and is only counted.
print(f"TopMetal2 fill {TOPMETAL2_FILL[0]}/{TOPMETAL2_FILL[1]}: {flat_region(TOPMETAL2_FILL).count()} shapes, not measured")

# Wide lines
# Parts wider than 5 um survive an opening by half the width, as in the kit's
# deck, and shapes under IND are left out of them as the rule says.
half_width = round(WIDE_UM / 2 / dbu)
wide = merged.not_(inductor).sized(-half_width).sized(half_width) & merged
print(f"IND {INDUCTOR[0]}/{INDUCTOR[1]}: {inductor.count()} shapes")
print(f"wide TopMetal2 (over {WIDE_UM:g} um): {wide.count()} shapes, area {wide.area() * dbu * dbu:.3f} um2")

# Spacing to the wide lines over a long parallel run
# The rule needs only one of the two lines to be wide, so every TopMetal2
# shape is measured against the wide parts. Shielding is off: with it on, the
# drawn edge of a wide line hides its own wide part, so two wide lines side by
# side give no pair. The kit's deck, which shields, reports nothing on the GDS
# of tests/cases/layout_tm2_bad.py.
pairs = topmetal2.separation_check(
    wide, round(SPACE_UM / dbu), False, db.Metrics.Euclidian, None,
    round(RUN_UM / dbu) + 1, None, False)
violations = {}
for pair in pairs.each():
    first = line_index(lines, pair.first)
    second = line_index(lines, pair.second)
    key = (min(first, second), max(first, second))
    run = parallel_run(pair) * dbu
    space = pair.distance() * dbu
    if key not in violations or space < violations[key][0]:
        violations[key] = (space, run, pair)

for number, (key, (space, run, pair)) in enumerate(sorted(violations.items()), 1):
    names = [box_text(lines[index].bbox(), dbu) if index >= 0 else "unmatched" for index in key]
    print(f"violation {number}: lines {names[0]} and {names[1]} space {space:.3f} um "
          f"over a parallel run of {run:.3f} um, edges {edge_text(pair.first, dbu)} and {edge_text(pair.second, dbu)}")
    if -1 in key:
        fail("a marker matched no TopMetal2 line")

print(f"line pairs closer than {SPACE_UM:g} um over more than {RUN_UM:g} um: {len(violations)} "
      f"({pairs.count()} edge pairs)")
if violations:
    print("TM2.bR FAIL")
    sys.exit(1)
print("TM2.bR PASS")
