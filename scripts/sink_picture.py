# ------------------------------------------------------------------------------
# sink_picture.py
# PNG picture of the clk_core clock pins coloured by arrival
# ------------------------------------------------------------------------------

# Run as: python3 scripts/sink_picture.py TABLE PICTURE [WIDTH]
# TABLE is written by scripts/clock_sinks.tcl. Each clock pin is a dot from
# blue (earliest) through green to red (latest); clock gates and SRAM clock
# pins are drawn larger, macros as grey boxes and the clk_core pin as a black
# square. A legend strip along the bottom gives the arrival scale, whose
# ends are printed. The picture needs no image package.

import struct
import sys
import zlib

table_path = sys.argv[1]
picture_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

pins, macros, die, port = [], [], None, None
with open(table_path) as table:
    for number, line in enumerate(table, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "pin" and len(fields) == 5:
                pins.append((float(fields[1]), float(fields[2]), float(fields[3]), fields[4]))
            elif fields[0] == "macro" and len(fields) == 5:
                macros.append(tuple(float(value) for value in fields[1:]))
            elif fields[0] == "die" and len(fields) == 3:
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "port" and len(fields) == 3:
                port = (float(fields[1]), float(fields[2]))
            else:
                raise ValueError(fields[0])
        except ValueError:
            sys.exit(f"{table_path}:{number}: unread line: {line.strip()}")
if not pins or die is None or port is None:
    sys.exit(f"{table_path}: no pins, die or port")

legend = 40
scale = width / die[0]
height = int(die[1] * scale) + 1
total = height + legend
pixels = [[(250, 250, 250)] * width for _ in range(total)]


def to_pixel(x, y):
    return int(x * scale), height - 1 - int(y * scale)


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, y0), min(total, y1 + 1)):
        for column in range(max(0, x0), min(width, x1 + 1)):
            pixels[row][column] = colour


def ramp(level):
    # blue, green, red
    level = min(1.0, max(0.0, level))
    if level < 0.5:
        share = level / 0.5
        return (0, int(90 + 110 * share), int(220 * (1 - share)))
    share = (level - 0.5) / 0.5
    return (int(230 * share), int(200 * (1 - share)), 0)


for x0, y0, x1, y1 in macros:
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    fill(left, top, right, bottom, (200, 200, 205))

early = min(pin[2] for pin in pins)
late = max(pin[2] for pin in pins)
span = max(late - early, 1e-9)
# Latest drawn last, so that they stay visible
for x, y, arrival, kind in sorted(pins, key=lambda pin: pin[2]):
    column, row = to_pixel(x, y)
    size = 3 if kind in ("gate", "sram") else 1
    fill(column - size, row - size, column + size, row + size, ramp((arrival - early) / span))

column, row = to_pixel(*port)
fill(column - 5, row - 10, column + 5, row, (0, 0, 0))

for column in range(width):
    colour = ramp(column / (width - 1))
    for row in range(height + 10, total - 10):
        pixels[row][column] = colour

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, total, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"wrote {picture_path}, {width} x {total}: {len(pins)} clock pins, arrival {early:.3f} (blue) "
      f"to {late:.3f} ns (red)")
