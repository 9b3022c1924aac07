# ==========================================================================
# image.py : placement picture of a stage database
# ==========================================================================
# openroad -no_init -python -exit flow/common/image.py DB PNG

import struct
import sys
import zlib

import odb

WIDTH = 800

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = max(1, round(die.dy() * scale))

# Standard cells by area in each pixel, shaded by how full it is
fill = [[0.0] * WIDTH for _ in range(height)]
blocks = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if not master.getType().startswith("CORE"):
        blocks.append((box, master.isBlock()))
        continue
    x0, x1 = (box.xMin() - die.xMin()) * scale, (box.xMax() - die.xMin()) * scale
    y0, y1 = (box.yMin() - die.yMin()) * scale, (box.yMax() - die.yMin()) * scale
    for y in range(int(y0), min(height, int(y1) + 1)):
        for x in range(int(x0), min(WIDTH, int(x1) + 1)):
            overlap = (min(x1, x + 1) - max(x0, x)) * (min(y1, y + 1) - max(y0, y))
            if overlap > 0:
                fill[y][x] += overlap

white = (255, 255, 255)
pixels = [[white] * WIDTH for _ in range(height)]

# Macros dark grey, the pad ring and bond pads light brown, cells blue
for box, macro in blocks:
    colour = (90, 90, 100) if macro else (200, 170, 120)
    for y in range(int((box.yMin() - die.yMin()) * scale), min(height, int((box.yMax() - die.yMin()) * scale) + 1)):
        for x in range(int((box.xMin() - die.xMin()) * scale), min(WIDTH, int((box.xMax() - die.xMin()) * scale) + 1)):
            pixels[y][x] = colour
# Shaded by the fill of the 5-pixel tile around each pixel
tile = 5
share = {}
for ty in range(0, height, tile):
    for tx in range(0, WIDTH, tile):
        cells = [fill[y][x] for y in range(ty, min(height, ty + tile)) for x in range(tx, min(WIDTH, tx + tile))]
        share[ty, tx] = min(1.0, sum(cells) / len(cells))
for y in range(height):
    for x in range(WIDTH):
        if fill[y][x] > 0.02:
            level = share[y - y % tile, x - x % tile]
            pixels[y][x] = (round(255 - 215 * level), round(255 - 175 * level), round(255 - 55 * level))

# PNG, rows from the north edge down
rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y] for v in pixel) for y in reversed(range(height)))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
print(f"{sys.argv[2]}: {WIDTH} x {height} pixels")
