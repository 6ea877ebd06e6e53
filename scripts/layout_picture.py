# Layout picture of a placed or routed database: macros, standard-cell
# density and block pins. Run with: openroad -python scripts/layout_picture.py ODB PNG
import struct
import sys
import zlib

import odb

WIDTH = 900

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
image = [[(255, 255, 255)] * WIDTH for _ in range(height)]
density = [[0] * WIDTH for _ in range(height)]


def pixel_box(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return max(x0, 0), min(x1, WIDTH), max(y0, 0), min(y1, height)


# cell area per pixel
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    x0, x1, y0, y1 = pixel_box(inst.getBBox())
    area = master.getWidth() * master.getHeight() * scale * scale / max(1, (x1 - x0) * (y1 - y0))
    for y in range(y0, y1):
        row = density[y]
        for x in range(x0, x1):
            row[x] += area
for y in range(height):
    for x in range(WIDTH):
        fill = min(1.0, density[y][x])
        if fill > 0:
            level = int(235 - 175 * fill)
            image[y][x] = (level, level, level + 10 if level < 245 else 255)

# macros, pin edge marked
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    x0, x1, y0, y1 = pixel_box(inst.getBBox())
    for y in range(y0, y1):
        for x in range(x0, x1):
            edge = y in (y0, y1 - 1) or x in (x0, x1 - 1)
            image[y][x] = (20, 40, 110) if edge else (90, 130, 200)

# block pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            x0, x1, y0, y1 = pixel_box(shape)
            for y in range(max(0, y0 - 2), min(height, y1 + 2)):
                for x in range(max(0, x0 - 1), min(WIDTH, x1 + 1)):
                    image[y][x] = (200, 30, 30)

# die outline
for x in range(WIDTH):
    image[0][x] = image[height - 1][x] = (0, 0, 0)
for y in range(height):
    image[y][0] = image[y][WIDTH - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(c for p in row for c in p) for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"wrote {sys.argv[2]}: {WIDTH} x {height}")
