# Activ, GatPoly, Metal2 and Metal3 fill of the block's GDS, in its top cell (make fill-gds)

import json
import math
import os
import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db


# Settings come as klayout -rd variables or, under plain Python, as NAME=VALUE
# arguments. keep_failed=1 writes the output even when a target is missed,
# for measuring a layout that cannot pass yet.
def settings():
    names = ("input", "output", "topcell", "keep_failed")
    found = {name: globals().get(name) for name in names}
    for argument in sys.argv[1:]:
        name, _, value = argument.partition("=")
        if name in names:
            found[name] = value
    return found


def fail(message):
    print(f"fill_active: ERROR {message}")
    sys.exit(1)


# Spacing of Activ:filler and GatPoly:filler to drawn shapes, from the kit's
# main rules (AFil.c, c1, d, e, i and GFil.d, e, f). One table serves both
# fillers, so every layer takes the larger of its two distances.
KEEP_AWAY = {
    (1, 0): 1.1,     # Activ: AFil.c1 0.42, GFil.d 1.1
    (1, 20): 1.1,    # Activ:mask, counted as Activ
    (5, 0): 1.1,     # GatPoly: AFil.c, GFil.d
    (6, 0): 1.1,     # Cont: AFil.c, GFil.d
    (7, 21): 1.1,    # nSD:block: GFil.d
    (14, 0): 1.1,    # pSD: GFil.d
    (26, 0): 1.1,    # TRANS: AFil.e 1.0, GFil.f 1.1
    (28, 0): 1.1,    # SalBlock: GFil.d
    (31, 0): 1.1,    # NWell: AFil.d 1.0, GFil.e 1.1
    (32, 0): 1.1,    # nBuLay: AFil.d 1.0, GFil.e 1.1
    (46, 21): 1.5,   # PWell:block: AFil.i
    (1, 22): 1.1,    # fill already in the input
    (5, 22): 1.1,
    (1, 23): 0.0,    # Activ:nofill
    (5, 23): 0.0,    # GatPoly:nofill
}

ACTIV_LAYERS = [(1, 0), (1, 20), (1, 22)]
POLY_LAYERS = [(5, 0), (5, 22)]
ACTIV_FILL = (1, 22)
POLY_FILL = (5, 22)

# Density limits (AFil.g, g1, g2, g3, GFil.g) and windows, as the kit's
# density deck takes them. Windows step by half their size.
ACTIV_MIN = 0.35
ACTIV_MAX = 0.55
WINDOW_MIN = 0.25
WINDOW_MAX = 0.65
POLY_MIN = 0.15
WINDOW = 800.0
POLY_HOLE = 400.0

# Fill kept off the die edge by the largest spacing, since the neighbour
# across the edge is not known here
EDGE = 1.1

# Fill shapes stay 1.1 um apart, Activ from GatPoly too. The rules allow
# less, but keeping them apart avoids any dummy gate and GFil.j.
GAP = 1.1

# Metal density limits and filler rules are the kit's own values, from the
# files its density deck reads (the second overrides the first)
KIT_RULES = [
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
    "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
]

# Metal layers by GDS number, with the prefix of their global limits
METALS = [("Metal1", 8, "M1"), ("Metal2", 10, "Mn"), ("Metal3", 30, "Mn"),
          ("Metal4", 50, "Mn"), ("Metal5", 67, "Mn")]
TOP_METAL = ("TopMetal1", 126)
METAL_FILL_DATATYPE = 22

# Metal2 and Metal3 are filled here rather than by the flow's density_fill,
# whose tiles leave the narrow gaps between routes empty. Shapes run along
# the layer's routing direction.
METAL_FILL = [("Metal2", 10, "vertical"), ("Metal3", 30, "horizontal")]

# Shape sizes across and along the routing direction, largest first. Each
# size fills what the sizes before it left. They must lie between the kit's
# minimum filler width and MFil.a2.
FILL_ACROSS = [5.0, 4.5, 4.0, 3.5, 3.0, 2.5, 2.0]
FILL_ALONG = [5.0, 4.0, 3.0, 2.0]

# The largest squares stand 1.5 um apart instead of MFil.b, which fills open
# ground to 59%: at MFil.b it would reach 80%, over the 60% global limit of a
# block with much open ground
SQUARE_GAP = 1.5

# Instances larger than this that draw on a metal layer are kept out whole
# (the SRAMs), rather than filled between their shapes
MACRO_SIZE = 20.0

NOMETFILLER = (160, 0)
TRANS = (26, 0)


def chip_region(layout, top):
    # Same priority as the density deck: prBoundary, then EdgeSeal boundary,
    # then the layout's extent
    for spec in ((189, 0), (39, 4)):
        index = layout.find_layer(*spec)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return region.merged(), f"{spec[0]}/{spec[1]}"
    return db.Region(top.bbox()), "extent"


def layer_indexes(layout, specs):
    indexes = [layout.find_layer(*spec) for spec in specs]
    return [index for index in indexes if index is not None]


def keepout_margins(layout, cell):
    # Distance to keep from each side of the cell's bounding box so that fill
    # outside it is far enough from every shape inside
    box = cell.bbox()
    margins = [0, 0, 0, 0]
    for spec, distance in KEEP_AWAY.items():
        index = layout.find_layer(*spec)
        if index is None:
            continue
        inner = cell.bbox_per_layer(index)
        if inner.empty():
            continue
        reach = round(distance / layout.dbu)
        insets = (inner.left - box.left, inner.bottom - box.bottom,
                  box.right - inner.right, box.top - inner.top)
        for side in range(4):
            margins[side] = max(margins[side], reach - insets[side])
    return db.Box(box.left - margins[0], box.bottom - margins[1],
                  box.right + margins[2], box.top + margins[3])


def keepout_region(layout, top):
    # Every instance's outline with its margins, whatever the cell is
    per_master = {}
    keepout = db.Region()
    count = 0
    for instance in top.each_inst():
        master = instance.cell_index
        if master not in per_master:
            per_master[master] = keepout_margins(layout, layout.cell(master))
        box = per_master[master]
        if box.empty():
            continue
        for transform in instance.cell_inst.each_cplx_trans():
            keepout.insert(box.transformed(transform))
            count += 1

    # Shapes drawn in the top cell itself
    for spec, distance in KEEP_AWAY.items():
        index = layout.find_layer(*spec)
        if index is None or top.shapes(index).is_empty():
            continue
        shapes = db.Region(top.shapes(index))
        reach = round(distance / layout.dbu)
        keepout += shapes.sized(reach) if reach else shapes
    return keepout.merged(), count


def pattern_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for spec, box in shapes:
        cell.shapes(layout.layer(*spec)).insert(db.DBox(*box))
    return cell


def fill_top(layout, top, allowed, origin):
    # Largest pattern first: three Activ squares and one GatPoly square on a
    # 10 um pitch, then single Activ squares, small Activ squares and small
    # GatPoly squares in what is left
    patterns = [
        ("teide_fill_quad", 10.0, [(ACTIV_FILL, (0, 0, 3.9, 3.9)), (ACTIV_FILL, (5, 0, 8.9, 3.9)),
                                  (ACTIV_FILL, (0, 5, 3.9, 8.9)), (POLY_FILL, (5, 5, 8.9, 8.9))]),
        ("teide_fill_activ", 5.0, [(ACTIV_FILL, (0, 0, 3.9, 3.9))]),
        ("teide_fill_activ_small", 3.0, [(ACTIV_FILL, (0, 0, 1.9, 1.9))]),
        ("teide_fill_poly_small", 2.5, [(POLY_FILL, (0, 0, 1.4, 1.4))]),
    ]
    dbu = layout.dbu
    scratch = layout.create_cell("teide_fill_scratch")
    region = allowed
    pattern_cells = []
    for name, pitch, shapes in patterns:
        cell = pattern_cell(layout, name, shapes)
        pattern_cells.append(cell.cell_index())
        footprint = cell.bbox()
        step = round(pitch / dbu)
        remaining = db.Region()
        scratch.fill_region(region, cell.cell_index(), footprint,
                            db.Vector(step, 0), db.Vector(0, step), origin,
                            remaining, db.Vector(round(GAP / dbu), round(GAP / dbu)),
                            None)
        region = remaining

    # Flatten into the top cell: the block's cells stay exactly those of the
    # database, so fill may not come as cells of its own
    added = {}
    for spec in (ACTIV_FILL, POLY_FILL):
        index = layout.layer(*spec)
        shapes = db.Region(scratch.begin_shapes_rec(index))
        shapes.merged_semantics = False
        top.shapes(index).insert(shapes)
        added[spec] = shapes.count()

    # prune_cell leaves the pattern cells behind as top cells of their own
    scratch.prune_cell()
    for index in pattern_cells:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    return added


def deep_layer(layout, top, specs, store):
    # Kept hierarchical: flat, the SRAMs alone make some ten million shapes
    parts = [db.Region(top.begin_shapes_rec(index), store) for index in layer_indexes(layout, specs)]
    if not parts:
        return db.Region()
    region = parts[0]
    for part in parts[1:]:
        region = region + part
    return region


def density_windows(chip_box, size=WINDOW):
    # The deck's windows: an 800 um grid stepped by 400 um from the lower
    # left, and extra rows and columns flush with the top and right edges
    step = size / 2

    def starts(low, extent):
        count = max(1 + math.floor((extent - size) / step + 1e-9), 1)
        values = [low + index * step for index in range(count)]
        extra = extent > size + (count - 1) * step + 1e-9
        return values, count, extra

    left, bottom = chip_box.left, chip_box.bottom
    width, height = chip_box.width(), chip_box.height()
    xs, count_x, need_right = starts(left, width)
    ys, count_y, need_top = starts(bottom, height)
    right_x = left + max(width - size, 0)
    top_y = bottom + max(height - size, 0)
    corners = {(x, y) for x in xs for y in ys}
    if need_top:
        corners |= {(left + index * step, top_y) for index in range(max(2, count_x))}
    if need_right:
        corners |= {(right_x, bottom + index * step) for index in range(max(2, count_y))}
    if (need_top and width > size) or (need_right and height > size):
        corners.add((right_x, top_y))
    # Windows reaching past the chip are dropped, as the deck drops their
    # markers. A chip smaller than one window is its own window.
    windows = [db.DBox(x, y, x + size, y + size) for x, y in sorted(corners)]
    windows = [box for box in windows if box.right <= chip_box.right + 1e-6 and box.top <= chip_box.top + 1e-6]
    return windows or [chip_box]


def measure(layout, top, chip, windows):
    store = db.DeepShapeStore()
    store.threads = 2
    dbu2 = layout.dbu ** 2
    chip_area = chip.area() * dbu2
    activ = deep_layer(layout, top, ACTIV_LAYERS, store)
    poly = deep_layer(layout, top, POLY_LAYERS, store)
    result = {
        "activ": activ.area() * dbu2 / chip_area,
        "poly": poly.area() * dbu2 / chip_area,
        "windows": [],
    }
    for box in windows:
        ibox = box.to_itype(layout.dbu)
        inside = chip.area(ibox) * dbu2
        result["windows"].append((box, activ.area(ibox) * dbu2 / inside))
    return result


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile, area, dbu, clip):
        self.areas[(column, row)] = area


def measure_metals(layout, top, chip, windows, layers):
    # As the density deck counts them: drawn and filler, merged, less slits.
    # Each window is four tiles of half its size on one of at most four
    # grids (the deck's windows flush with the top and right edges sit off
    # the main grid), and the grid from the chip's corner also gives the
    # global figure.
    dbu = layout.dbu
    box = chip.bbox()
    step_x = windows[0].to_itype(dbu).width() // 2
    step_y = windows[0].to_itype(dbu).height() // 2
    corners = [(box.left, box.bottom)] + [(window.to_itype(dbu).left, window.to_itype(dbu).bottom)
                                          for window in windows]
    grids = {}
    for x, y in corners:
        key = ((x - box.left) % step_x, (y - box.bottom) % step_y)
        left, bottom = grids.get(key, (x, y))
        grids[key] = (min(left, x), min(bottom, y))

    areas = {}
    for left, bottom in grids.values():
        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = 4
        processor.tile_size(step_x * dbu, step_y * dbu)
        processor.tile_origin(left * dbu, bottom * dbu)
        processor.tiles(-(-(box.right - left) // step_x), -(-(box.top - bottom) // step_y))
        receivers = {}
        for name, number, _ in layers:
            for part, datatype in (("drawn", 0), ("filler", METAL_FILL_DATATYPE), ("slit", 24)):
                index = layout.find_layer(number, datatype)
                if index is None:
                    processor.input(f"{part}{number}", db.Region())
                else:
                    processor.input(f"{part}{number}", layout, top.cell_index(), index)
            receivers[name] = TileAreas()
            processor.output(f"area{number}", receivers[name])
            processor.queue(f"_output(area{number}, ((drawn{number} + filler{number}) - slit{number})"
                            f".area(_tile.bbox))")
        processor.execute("metal density")
        for name, receiver in receivers.items():
            for (column, row), area in receiver.areas.items():
                areas[(name, left + column * step_x, bottom + row * step_y)] = area

    def tile(name, x, y):
        if (name, x, y) not in areas:
            fail(f"no {name} area measured for the tile at ({x * dbu}, {y * dbu})")
        return areas[(name, x, y)]

    chip_area = chip.area()
    result = {}
    for name, _, _ in layers:
        whole = sum(area for (layer, x, y), area in areas.items()
                    if layer == name and (x - box.left) % step_x == 0 and (y - box.bottom) % step_y == 0)
        coverage = []
        if name != TOP_METAL[0]:
            for window in windows:
                corner = window.to_itype(dbu)
                inside = sum(tile(name, corner.left + column * step_x, corner.bottom + row * step_y)
                             for column in (0, 1) for row in (0, 1))
                coverage.append((window, inside / (chip & db.Region(corner)).area()))
        result[name] = (whole / chip_area, coverage)
    return result


def poly_witnesses(layout, cell, tile):
    # Tiles of the cell, on its own 10 um grid, that hold some GatPoly
    box = cell.bbox()
    shapes = db.Region()
    for index in layer_indexes(layout, POLY_LAYERS):
        if cell.bbox_per_layer(index).empty():
            continue
        shapes += db.Region(cell.begin_shapes_rec(index))
    if shapes.is_empty():
        return []
    shapes.merged_semantics = False
    tiles = db.Region()
    tiles.merged_semantics = False
    for x in range(math.floor(box.left / tile), math.ceil(box.right / tile)):
        for y in range(math.floor(box.bottom / tile), math.ceil(box.top / tile)):
            tiles.insert(db.Box(x * tile, y * tile, (x + 1) * tile, (y + 1) * tile))
    return [polygon.bbox() for polygon in tiles.overlapping(shapes).each()]


def largest_poly_hole(layout, top, chip_box):
    # A 20 um bin of the die counts as holding GatPoly only if a cell tile
    # that holds some, or a whole GatPoly shape of the top cell, lies inside
    # it. A square with no GatPoly contains a square block of empty bins, so
    # the largest such block bounds the widest square without GatPoly.
    dbu = layout.dbu
    witness_tile = round(10.0 / dbu)
    bin_size = round(20.0 / dbu)
    chip = chip_box.to_itype(dbu)
    columns = math.ceil(chip.width() / bin_size)
    rows = math.ceil(chip.height() / bin_size)
    filled = set()

    def mark(box):
        column = (box.left - chip.left) // bin_size
        row = (box.bottom - chip.bottom) // bin_size
        if (box.right - chip.left - 1) // bin_size == column and (box.top - chip.bottom - 1) // bin_size == row:
            filled.add((column, row))

    cells = {}
    for instance in top.each_inst():
        master = instance.cell_index
        if master not in cells:
            cells[master] = poly_witnesses(layout, layout.cell(master), witness_tile)
        for transform in instance.cell_inst.each_cplx_trans():
            for box in cells[master]:
                mark(box.transformed(transform))
    for index in layer_indexes(layout, POLY_LAYERS):
        for shape in top.shapes(index).each():
            mark(shape.bbox())

    # Largest square of empty bins, by the usual dynamic programme
    best = 0
    previous = [0] * (rows + 1)
    for column in range(columns):
        current = [0] * (rows + 1)
        for row in range(rows):
            if (column, row) not in filled:
                current[row + 1] = 1 + min(previous[row], previous[row + 1], current[row])
                best = max(best, current[row + 1])
        previous = current
    # A square of side s contains floor(s / bin) - 1 whole bins a side
    return (best + 2) * bin_size * dbu


def nofill_too_large(layout, top):
    index = layout.find_layer(5, 23)
    if index is None:
        return []
    limit = round(POLY_HOLE / layout.dbu)
    region = db.Region(top.begin_shapes_rec(index)).merged()
    return [polygon.bbox() for polygon in region.each()
            if polygon.bbox().width() > limit and polygon.bbox().height() > limit]


def kit_rules():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set, so the kit's rule values cannot be read")
    rules = {}
    for name in KIT_RULES:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            if rules:
                continue
            fail(f"kit rule values {path} not found")
        with open(path) as handle:
            rules.update(json.load(handle).get("drc_rules", {}))
    needed = ["M1_j", "M1_k", "Mn_j", "Mn_k", "TM1_c", "TM1_d", "MFil_a", "MFil_a1", "MFil_a2",
              "MFil_b", "MFil_c", "MFil_d", "MFil_h", "MFil_k", "MFil_h_w"]
    missing = [name for name in needed if name not in rules]
    if missing:
        fail(f"kit rule values lack {', '.join(missing)}")
    return {name: float(rules[name]) for name in needed}


def metal_keepout(layout, top, number, rules):
    dbu = layout.dbu
    to_metal = round(rules["MFil_c"] / dbu)
    keepout = db.Region()
    drawn = layout.find_layer(number, 0)

    # Macros whole, everything else shape by shape
    macros = set()
    instances = 0
    limit = round(MACRO_SIZE / dbu)
    if drawn is not None:
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            box = cell.bbox()
            if cell.bbox_per_layer(drawn).empty() or max(box.width(), box.height()) <= limit:
                continue
            macros.add(instance.cell_index)
            for transform in instance.cell_inst.each_cplx_trans():
                keepout.insert(box.transformed(transform))
                instances += 1
        keepout = keepout.sized(to_metal)
        shapes = top.begin_shapes_rec(drawn)
        shapes.unselect_cells(list(macros))
        keepout += db.Region(shapes).sized(to_metal)

    # Filler already drawn, the exclusion layers and TRANS
    others = [((number, METAL_FILL_DATATYPE), rules["MFil_b"]), ((number, 23), 0.0), ((number, 24), 0.0),
              (NOMETFILLER, 0.0), (TRANS, rules["MFil_d"])]
    for spec, distance in others:
        index = layout.find_layer(*spec)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            keepout += region.sized(round(distance / dbu)) if distance else region
    return keepout.merged(), instances


def metal_sizes(rules):
    smallest = max(rules["MFil_a1"], math.sqrt(rules["MFil_a"]))
    sizes = [(across, along) for across in FILL_ACROSS for along in FILL_ALONG]
    for across, along in sizes:
        if min(across, along) < smallest - 1e-9 or max(across, along) > rules["MFil_a2"] + 1e-9:
            fail(f"metal fill shape {across} x {along} um is outside the kit's filler sizes "
                 f"({smallest} to {rules['MFil_a2']} um)")
    return sorted(sizes, key=lambda size: (-size[0] * size[1], -size[1]))


def fill_metal(layout, top, chip, number, direction, rules):
    dbu = layout.dbu
    space = round(rules["MFil_b"] / dbu)
    keepout, macros = metal_keepout(layout, top, number, rules)
    region = chip.sized(-round(rules["MFil_c"] / dbu)) - keepout
    free = region.area() * dbu * dbu

    index = layout.layer(number, METAL_FILL_DATATYPE)
    filled = db.Region()
    filled.merged_semantics = False
    sizes = metal_sizes(rules)
    for across, along in sizes:
        gap = max(round(SQUARE_GAP / dbu), space) if (across, along) == sizes[0] else space
        width, height = (across, along) if direction == "vertical" else (along, across)
        pattern = pattern_cell(layout, "teide_fill_metal_pattern", [((number, METAL_FILL_DATATYPE), (0, 0, width, height))])
        stage = layout.create_cell("teide_fill_metal_stage")

        # Only where the shape fits, which makes the fill several times faster
        half_x = round(width / dbu) // 2 - 1
        half_y = round(height / dbu) // 2 - 1
        fits = region.sized(-half_x, -half_y, 2).sized(half_x, half_y, 2) & region
        stage.fill_region(fits, pattern.cell_index(), pattern.bbox(),
                          db.Vector(round(width / dbu) + gap, 0), db.Vector(0, round(height / dbu) + gap),
                          None, None, db.Vector(gap, gap), None, db.Box())
        placed = db.Region()
        placed.merged_semantics = False
        placed.insert(db.Region(stage.begin_shapes_rec(index)))
        layout.delete_cell(stage.cell_index())
        pattern.prune_cell()

        # The grid is set on each free pocket apart, so shapes of two pockets
        # closer than the filler space can come too close together. Both
        # are dropped.
        placed -= placed.interacting(placed.space_check(space).polygons())
        filled += placed
        region -= placed.sized(space)

    top.shapes(index).insert(filled)
    return filled.count(), free, macros


def main():
    found = settings()
    for name in ("input", "output", "topcell"):
        if not found[name]:
            fail(f"no {name} given (-rd {name}=...)")
    try:
        with open(found["input"], "rb"):
            pass
    except OSError as error:
        fail(f"cannot read input {found['input']}: {error.strerror}")
    rules = kit_rules()

    started = time.time()
    layout = db.Layout()
    layout.read(found["input"])
    top = layout.cell(found["topcell"])
    if top is None:
        fail(f"top cell {found['topcell']} not found in {found['input']}")
    if top.parent_cells() != 0:
        fail(f"{found['topcell']} is not a top cell of {found['input']}")

    dbu = layout.dbu
    chip, chip_source = chip_region(layout, top)
    chip_box = chip.bbox().to_dtype(dbu)
    windows = density_windows(chip_box)
    metal_windows = density_windows(chip_box, rules["MFil_h_w"])
    print(f"fill_active: {found['input']}, top cell {found['topcell']}, chip {chip_box} from {chip_source}, "
          f"{chip.area() * dbu * dbu:.0f} um2, {len(windows)} density windows")

    # Only Metal2 and Metal3 change here, so the other metals are measured
    # once, after the fill
    before = measure(layout, top, chip, windows)
    filled_metals = [metal for metal in METALS if metal[0] in [name for name, _, _ in METAL_FILL]]
    metals_before = measure_metals(layout, top, chip, metal_windows, filled_metals)
    print(f"fill_active: measured before fill ({time.time() - started:.0f} s)")

    # Allowed area: inside the chip, off its edge, away from every instance
    keepout, instances = keepout_region(layout, top)
    allowed = chip.sized(-round(EDGE / dbu)) - keepout
    print(f"fill_active: {instances} instances kept out, free area {allowed.area() * dbu * dbu:.0f} um2")

    origin = db.Point(chip.bbox().left, chip.bbox().bottom)
    added = fill_top(layout, top, allowed, origin)
    print(f"fill_active: added {added[ACTIV_FILL]} Activ:filler and {added[POLY_FILL]} GatPoly:filler shapes "
          f"({time.time() - started:.0f} s)")

    for name, number, direction in METAL_FILL:
        count, free, macros = fill_metal(layout, top, chip, number, direction, rules)
        print(f"fill_active: added {count} {name}:filler shapes in {free:.0f} um2 free of {name} "
              f"({macros} macro instances kept out whole, {time.time() - started:.0f} s)")

    after = measure(layout, top, chip, windows)
    metals_after = measure_metals(layout, top, chip, metal_windows, METALS + [TOP_METAL + (None,)])
    metals_before = {**metals_after, **metals_before}
    hole = largest_poly_hole(layout, top, chip_box)
    nofill = nofill_too_large(layout, top)
    print(f"fill_active: measured after fill ({time.time() - started:.0f} s)")

    def lowest(windows):
        return min(windows, key=lambda item: item[1])

    def highest(windows):
        return max(windows, key=lambda item: item[1])

    print()
    print(f"{'rule':9} {'limit':>10} {'before':>9} {'after':>9}  where")
    print(f"{'AFil.g':9} {'>= 35%':>10} {before['activ']:9.2%} {after['activ']:9.2%}  global Activ")
    print(f"{'AFil.g1':9} {'<= 55%':>10} {before['activ']:9.2%} {after['activ']:9.2%}  global Activ")
    print(f"{'AFil.g2':9} {'>= 25%':>10} {lowest(before['windows'])[1]:9.2%} {lowest(after['windows'])[1]:9.2%}  "
          f"lowest 800 um window, after at {lowest(after['windows'])[0]}")
    print(f"{'AFil.g3':9} {'<= 65%':>10} {highest(before['windows'])[1]:9.2%} "
          f"{highest(after['windows'])[1]:9.2%}  highest 800 um window, after at {highest(after['windows'])[0]}")
    print(f"{'GFil.g':9} {'>= 15%':>10} {before['poly']:9.2%} {after['poly']:9.2%}  global GatPoly")
    print(f"{'GFil.i':9} {'<= 400 um':>10} {'':>9} {hole:9.0f}  bound on the widest square without GatPoly (um)")

    # Metal limits by the deck's rule names
    limits = []
    for name, _, prefix in METALS:
        level = name[-1]
        limits.append((f"M{level}.j", name, "global", ">=", rules[f"{prefix}_j"]))
        limits.append((f"M{level}.k", name, "global", "<=", rules[f"{prefix}_k"]))
        limits.append((f"M{level}Fil.h", name, "window", ">=", rules["MFil_h"]))
        limits.append((f"M{level}Fil.k", name, "window", "<=", rules["MFil_k"]))
    limits.append(("TM1.c", TOP_METAL[0], "global", ">=", rules["TM1_c"]))
    limits.append(("TM1.d", TOP_METAL[0], "global", "<=", rules["TM1_d"]))
    size = f"{rules['MFil_h_w']:g} um"
    for rule, name, scope, sense, limit in limits:
        pick = lowest if sense == ">=" else highest
        if scope == "global":
            values = (metals_before[name][0], metals_after[name][0])
            where = f"global {name}"
        else:
            values = (pick(metals_before[name][1])[1], pick(metals_after[name][1])[1])
            where = f"{'lowest' if sense == '>=' else 'highest'} {size} window of {name}, " \
                    f"after at {pick(metals_after[name][1])[0]}"
        print(f"{rule:9} {sense + ' ' + format(limit, '.0%'):>10} {values[0]:9.2%} {values[1]:9.2%}  {where}")
    print()
    for box, density in after["windows"]:
        print(f"window {box}  Activ {density:.2%}")
    for index, box in enumerate(metal_windows):
        densities = "  ".join(f"{name} {metals_after[name][1][index][1]:.2%}" for name, _, _ in METALS)
        print(f"window {box}  {densities}")
    print()

    failures = []
    if after["activ"] < ACTIV_MIN:
        failures.append(f"AFil.g  global Activ density {after['activ']:.2%} is below 35%")
    if after["activ"] > ACTIV_MAX:
        failures.append(f"AFil.g1 global Activ density {after['activ']:.2%} is above 55%")
    for box, density in after["windows"]:
        if density < WINDOW_MIN:
            failures.append(f"AFil.g2 Activ density {density:.2%} in window {box} is below 25%")
        if density > WINDOW_MAX:
            failures.append(f"AFil.g3 Activ density {density:.2%} in window {box} is above 65%")
    if after["poly"] < POLY_MIN:
        failures.append(f"GFil.g  global GatPoly density {after['poly']:.2%} is below 15%")
    if hole > POLY_HOLE:
        failures.append(f"GFil.i  a square of up to {hole:.0f} um may hold no GatPoly (bound from 20 um bins)")
    for box in nofill:
        failures.append(f"GFil.i  GatPoly:nofill {box.to_dtype(dbu)} is larger than 400 x 400 um")
    for rule, name, scope, sense, limit in limits:
        if scope == "global":
            cases = [(metals_after[name][0], f"global {name} density", "")]
        else:
            cases = [(density, f"{name} density", f" in window {box}") for box, density in metals_after[name][1]]
        for density, what, where in cases:
            if (sense == ">=" and density < limit) or (sense == "<=" and density > limit):
                side = "below" if sense == ">=" else "above"
                failures.append(f"{rule:7} {what} {density:.2%}{where} is {side} {limit:.0%}")

    for line in failures:
        print(f"FAIL  {line}")
    if failures and found["keep_failed"] not in ("1", "true", "yes"):
        print(f"fill_active: {len(failures)} targets missed, {found['output']} not written "
              f"({time.time() - started:.0f} s)")
        sys.exit(1)

    strays = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if strays:
        fail(f"top cells other than {found['topcell']} left in the output: {', '.join(strays)}")

    # No timestamps, so the same input gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(found["output"], options)
    print(f"fill_active: wrote {found['output']} ({time.time() - started:.0f} s)")
    if failures:
        sys.exit(1)
    print("PASS  Activ, GatPoly and metal density targets met")


main()
