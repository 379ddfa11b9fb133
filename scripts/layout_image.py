# ==============================================================================
# layout_image.py        Density picture of a placed database
# ==============================================================================

import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = 900
scale = width / (die.xMax() - die.xMin())
height = int((die.yMax() - die.yMin()) * scale) + 1

# Cell area a pixel, macros marked apart
cell_area = [[0.0] * width for _ in range(height)]
macro = [[False] * width for _ in range(height)]
for inst in block.getInsts():
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    if inst.getMaster().isBlock():
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                macro[y][x] = True
    else:
        bin_x = x0 - x0 % 4
        bin_y = y0 - y0 % 4
        cell_area[bin_y][bin_x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale / 16

# Rows top down, white (empty) to dark blue (full), macros grey
rows = []
for y in reversed(range(height)):
    row = bytearray([0])
    for x in range(width):
        if macro[y][x]:
            row += bytes((150, 150, 150))
        else:
            fill = min(1.0, cell_area[y - y % 4][x - x % 4])
            row += bytes((int(255 - 200 * fill), int(255 - 160 * fill), int(255 - 60 * fill)))
    rows.append(bytes(row))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as image:
    image.write(png)
