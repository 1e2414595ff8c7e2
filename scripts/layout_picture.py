# ==========================================================================
# layout_picture.py: PNG picture of a placed or routed database
# ==========================================================================

# Run as: openroad -python scripts/layout_picture.py DATABASE PICTURE [WIDTH]
# Standard cells are drawn by density on a raster, macros and blockages as
# boxes, so the picture needs no viewer or image package.

import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1

# ==== Colours =================================================================

BACKGROUND = (250, 250, 250)
CORE       = (228, 232, 236)
BLOCKED    = (120, 120, 120)
MACRO      = (70, 110, 170)
MACRO_EDGE = (20, 40, 90)
CELL_LOW   = (170, 215, 170)
CELL_HIGH  = (20, 100, 40)

pixels = [[BACKGROUND] * width for _ in range(height)]
density = [[0.0] * width for _ in range(height)]


def to_pixels(box):
    left = max(0, int((box.xMin() - die.xMin()) * scale))
    right = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    top = max(0, height - 1 - int((box.yMax() - die.yMin()) * scale))
    bottom = min(height - 1, height - 1 - int((box.yMin() - die.yMin()) * scale))
    return left, right, top, bottom


def fill(box, colour):
    left, right, top, bottom = to_pixels(box)
    for row in range(top, bottom + 1):
        line = pixels[row]
        for column in range(left, right + 1):
            line[column] = colour


def outline(box, colour):
    left, right, top, bottom = to_pixels(box)
    for column in range(left, right + 1):
        pixels[top][column] = colour
        pixels[bottom][column] = colour
    for row in range(top, bottom + 1):
        pixels[row][left] = colour
        pixels[row][right] = colour


# ==== Core rows and blockages =================================================

for row in block.getRows():
    fill(row.getBBox(), CORE)

for blockage in block.getBlockages():
    fill(blockage.getBBox(), BLOCKED)

# ==== Cells by density ========================================================

pixel_area = (1.0 / scale) ** 2
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or not instance.isPlaced():
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
        continue
    box = instance.getBBox()
    left, right, top, bottom = to_pixels(box)
    share = box.getDX() * box.getDY() / pixel_area / ((right - left + 1) * (bottom - top + 1))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            density[row][column] += share

for row in range(height):
    for column in range(width):
        level = min(1.0, density[row][column])
        if level > 0.02:
            pixels[row][column] = tuple(
                int(low + (high - low) * level) for low, high in zip(CELL_LOW, CELL_HIGH))

# ==== Macros ==================================================================

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), MACRO)
        outline(instance.getBBox(), MACRO_EDGE)

outline(die, MACRO_EDGE)

# ==== PNG =====================================================================

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"wrote {picture_path}, {width} x {height}")
