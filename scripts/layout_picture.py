# ------------------------------------------------------------------------------
# layout_picture.py
# PNG picture of cell density or routed track use
# ------------------------------------------------------------------------------

# Run as: openroad -python scripts/layout_picture.py DATABASE PICTURE [WIDTH] [tracks|spares]
# Standard cells are drawn by density on a raster, macros and blockages as
# boxes, so the picture needs no viewer or image package. With 'tracks', each
# global-routing cell of a routed database is coloured by the highest share
# of its tracks that signal wires take on any of met1 to met4. With 'spares',
# the density picture marks each spare cell group with a box.

import struct
import sys
import zlib

import odb

database_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
track_map = len(sys.argv) > 4 and sys.argv[4] == "tracks"
spare_map = len(sys.argv) > 4 and sys.argv[4] == "spares"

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
SPARE      = (255, 0, 200)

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

def draw_density():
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


# ==== Track use ===============================================================

TRACK_PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
USE_LOW  = (235, 240, 245)
USE_HIGH = (200, 30, 30)


def add_wire(box, layer, length, xs, ys, step):
    horizontal = box.dx() >= box.dy()
    start, end = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
    across = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
    origin, other = (xs[0], ys[0]) if horizontal else (ys[0], xs[0])
    fixed = (across - other) // step
    position = start
    while position < end:
        cell = (position - origin) // step
        stop = min(end, origin + (cell + 1) * step)
        key = (cell, fixed) if horizontal else (fixed, cell)
        usage = length.setdefault(key, {})
        usage[layer] = usage.get(layer, 0) + (stop - position)
        position = stop


def draw_track_use():
    dbu = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("the database has no global-routing grid")
    xs, ys = list(grid.getGridX()), list(grid.getGridY())
    step = xs[1] - xs[0]
    length = {}
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    segments = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                layer = path_shape.layer.getName()
                if layer not in TRACK_PITCH:
                    continue
                segments += 1
                add_wire(shape.getBox(), layer, length, xs, ys, step)
    if not segments:
        sys.exit("the database holds no routed signal wires")
    worst = 0.0
    for (column, row), usage in length.items():
        share = max(total / step * TRACK_PITCH[layer] * dbu / step for layer, total in usage.items())
        worst = max(worst, share)
        level = min(1.0, share)
        colour = tuple(int(low + (high - low) * level) for low, high in zip(USE_LOW, USE_HIGH))
        fill(odb.Rect(xs[0] + column * step, ys[0] + row * step,
                      xs[0] + (column + 1) * step, ys[0] + (row + 1) * step), colour)
    print(f"wire segments {segments}, highest track share in a cell {worst:.2f}")


if track_map:
    draw_track_use()
else:
    draw_density()

# ==== Macros ==================================================================

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), MACRO)
        outline(instance.getBBox(), MACRO_EDGE)

outline(die, MACRO_EDGE)

# ==== Spare groups ============================================================

# A group is about 40 um by 5 um, two pixels high at the usual width, so each
# one gets a box of at least 16 pixels, two pixels thick, around its cells
SPARE_BOX = 16


def draw_spare_groups():
    groups = {}
    for instance in block.getInsts():
        parts = instance.getName().split("_")
        if len(parts) < 3 or parts[0] != "spare" or not parts[1].isdigit():
            continue
        box = instance.getBBox()
        left, right, top, bottom = to_pixels(box)
        if parts[1] in groups:
            old = groups[parts[1]]
            groups[parts[1]] = (min(old[0], left), max(old[1], right), min(old[2], top), max(old[3], bottom))
        else:
            groups[parts[1]] = (left, right, top, bottom)
    if not groups:
        sys.exit("the database holds no spare cells")
    for left, right, top, bottom in groups.values():
        centre_x, centre_y = (left + right) // 2, (top + bottom) // 2
        half_x = max(SPARE_BOX // 2, (right - left) // 2 + 3)
        half_y = max(SPARE_BOX // 2, (bottom - top) // 2 + 3)
        for ring in range(2):
            box_left = max(0, centre_x - half_x + ring)
            box_right = min(width - 1, centre_x + half_x - ring)
            box_top = max(0, centre_y - half_y + ring)
            box_bottom = min(height - 1, centre_y + half_y - ring)
            for column in range(box_left, box_right + 1):
                pixels[box_top][column] = SPARE
                pixels[box_bottom][column] = SPARE
            for row in range(box_top, box_bottom + 1):
                pixels[row][box_left] = SPARE
                pixels[row][box_right] = SPARE
    print(f"spare groups marked {len(groups)}")


if spare_map:
    draw_spare_groups()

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
