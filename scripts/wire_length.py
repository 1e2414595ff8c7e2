# ------------------------------------------------------------------------------
# wire_length.py
# Routed signal wire length by layer, from a DEF
# ------------------------------------------------------------------------------

# Run as: python3 scripts/wire_length.py DEF
# Only the NETS section is read, so supply straps and rails are left out and
# clock nets count with the signal nets. A via adds no length.

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: python3 scripts/wire_length.py DEF")

text = open(sys.argv[1]).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not units or not section:
    sys.exit(f"{sys.argv[1]} has no UNITS or NETS section")
dbu = int(units.group(1))

# ==== Segments ================================================================

lengths = {}
routed = 0
for net in section.group(1).split(";"):
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", net)
    if len(parts) < 2:
        continue
    routed += 1
    for path in parts[1:]:
        words = path.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point

if not routed:
    sys.exit(f"{sys.argv[1]} holds no routed net")

# ==== Report ==================================================================

total = sum(lengths.values())
print(f"{'layer':8s} {'length_um':>12s} {'share':>7s}")
for layer in sorted(lengths):
    print(f"{layer:8s} {lengths[layer] / dbu:12.0f} {lengths[layer] / total:7.1%}")
print(f"{'total':8s} {total / dbu:12.0f}")
print(f"routed nets {routed}")
