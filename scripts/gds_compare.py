# ------------------------------------------------------------------------------
# gds_compare.py
# GDS structures and top-cell elements of two layouts
# ------------------------------------------------------------------------------

import argparse
import collections
import hashlib

BGNLIB, BGNSTR, STRNAME, ENDSTR, ENDEL = 0x01, 0x05, 0x06, 0x07, 0x11
ELEMENTS = {0x08: "BOUNDARY", 0x09: "PATH", 0x0a: "SREF", 0x0b: "AREF", 0x0c: "TEXT", 0x2d: "BOX"}


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        record = data[position:position + length]
        # Date words are compared as zero
        if record[2] in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(24) + record[28:]
        yield record
        position += length


def read_layout(path, top):
    structures = {}
    elements = collections.Counter()
    digest = None
    name = None
    element = b""
    for record in records(path):
        kind = record[2]
        if kind == BGNSTR:
            digest = hashlib.md5()
        if digest is not None:
            digest.update(record)
        if kind == STRNAME:
            name = record[4:].rstrip(b"\0").decode()
        elif kind == ENDSTR:
            structures[name] = digest.hexdigest()
            digest = None
        elif name == top and kind in ELEMENTS:
            element = record
        elif name == top and kind == ENDEL:
            elements[element + record] += 1
            element = b""
        elif name == top and element:
            element += record
    return structures, elements


def by_kind(counter):
    kinds = collections.Counter()
    for element, count in counter.items():
        kinds[ELEMENTS[element[2]]] += count
    return dict(sorted(kinds.items()))


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--top", default="emporia_wvd")
options = parser.parse_args()

first_structures, first_elements = read_layout(options.first, options.top)
second_structures, second_elements = read_layout(options.second, options.top)

# ==== Structures ==============================================================

common = set(first_structures) & set(second_structures)
equal = [name for name in common if first_structures[name] == second_structures[name]]
print(f"structures: {len(first_structures)} and {len(second_structures)}, {len(equal)} equal")
print(f"differing: {sorted(common - set(equal))}")
print(f"only in the first: {sorted(set(first_structures) - common)}")
print(f"only in the second: {sorted(set(second_structures) - common)}")

# ==== Top-cell elements =======================================================

shared = first_elements & second_elements
print(f"top-cell elements: {sum(first_elements.values())} and {sum(second_elements.values())}, "
      f"{sum(shared.values())} equal")
print(f"only in the first: {by_kind(first_elements - second_elements)}")
print(f"only in the second: {by_kind(second_elements - first_elements)}")
