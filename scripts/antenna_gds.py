# ------------------------------------------------------------------------------
# antenna_gds.py
# Partial antenna check on the streamed GDS, with the cells' and the SRAMs'
# own metal, gates and diffusion
# ------------------------------------------------------------------------------
#
# check_antennas works on the routed wires and on each pin's antenna values in
# the LEF, so it sees neither the metal inside a macro nor a gate or a
# diffusion that the LEF leaves out. This check extracts the GDS itself, once
# for each routing layer, with the connections that exist when that layer is
# etched: the layers below it and the layer itself. A driver's diffusion or a
# diode therefore counts for a layer only when a metal at or below it joins
# it to the gate. For each connected group with a gate, the side area of the
# layer's metal (perimeter times the technology LEF's thickness) over the
# group's gate area is held to the technology LEF's
# ANTENNADIFFSIDEAREARATIO, read at the group's diffusion area.
#
# Usage (from the project's root):
#   klayout -zz -r scripts/antenna_gds.py -rd gds_file=GDS -rd def_file=DEF
#       -rd tech_lef=TECH_LEF -rd report_file=REPORT [-rd threads=N]
# The DEF gives the net names of the markers. Exit status 1 when any group
# breaks the rule, 2 when the check cannot run.

import re
import sys

import pya as kdb

# ==== Inputs ==================================================================

# Set by klayout -rd on the command line
gds_file = globals().get("gds_file")
def_file = globals().get("def_file")
tech_lef = globals().get("tech_lef")
report_file = globals().get("report_file")
threads = int(globals().get("threads", "4"))
top_name = globals().get("top_name", "emporia_wvd")


def fail(message):
    print(f"ANTENNA-GDS ERROR: {message}")
    sys.exit(2)


if not (gds_file and def_file and tech_lef and report_file):
    fail("antenna_gds.py needs -rd gds_file=... -rd def_file=... -rd tech_lef=... -rd report_file=...")


# ==== Technology LEF: thickness and the diffusion side-area rule ==============

# Each routing layer's THICKNESS and its ANTENNADIFFSIDEAREARATIO PWL. The
# check needs both for every routing layer, and stops if one is missing.
ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]
rules = {}
with open(tech_lef) as handle:
    text = handle.read()
for name in ROUTING:
    match = re.search(r"\nLAYER %s\s*\n(.*?)\nEND %s\b" % (name, name), text, re.S)
    if not match:
        fail(f"{name} is not in {tech_lef}")
    body = match.group(1)
    thickness = re.search(r"\bTHICKNESS\s+([\d.]+)\s*;", body)
    pwl = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
    if not thickness or not pwl:
        fail(f"{name} has no THICKNESS or no ANTENNADIFFSIDEAREARATIO PWL in {tech_lef}")
    points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", pwl.group(1))]
    if len(points) < 2:
        fail(f"{name}: unreadable PWL '{pwl.group(1)}'")
    rules[name] = {"thickness": float(thickness.group(1)), "pwl": points}


def limit(layer, diff_area):
    # The PWL read at a diffusion area, extended by its last slope, as the
    # LEF's definition of PWL gives it
    points = rules[layer]["pwl"]
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 <= diff_area <= x2:
            return y1 if x2 == x1 else y1 + (diff_area - x1) * (y2 - y1) / (x2 - x1)
    (x1, y1), (x2, y2) = points[-2], points[-1]
    return y2 + (diff_area - x2) * (y2 - y1) / (x2 - x1)


# The check is run as two linear rules, since KLayout's antenna check takes a
# base ratio and an increase per um2 of diode: a group without diffusion is
# held to the PWL's value at zero, and a group with diffusion to the line
# through the PWL's last two points. Every real diffusion is larger than the
# PWL's middle point, which the project's rule list states and this checks.
def linear_parts(layer):
    points = rules[layer]["pwl"]
    (x1, y1), (x2, y2) = points[-2], points[-1]
    slope = (y2 - y1) / (x2 - x1)
    return points[0][1], y1 - slope * x1, slope, x1


# ==== Layout ==================================================================

layout = kdb.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {gds_file}")

# GDS layer and datatype of each layer; pin shapes are metal too
GDS = {
    "diff": [(65, 20)], "poly": [(66, 20)], "licon": [(66, 44)],
    "li1": [(67, 20), (67, 16)], "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16)], "via": [(68, 44)],
    "met2": [(69, 20), (69, 16)], "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16)], "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16)], "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16)],
}
# The via layer that joins each routing layer to the one below it
VIA_BELOW = {"met1": "mcon", "met2": "via", "met3": "via2", "met4": "via3", "met5": "via4"}


def run_stage(layer):
    # Extract the connections that exist once `layer` is etched
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    l2n.threads = threads
    regions = {}
    combined = set()
    for name, pairs in GDS.items():
        region = None
        for gds_layer, datatype in pairs:
            index = layout.find_layer(gds_layer, datatype)
            if index is None:
                # A layer that the GDS lacks is empty; the device layers and
                # li1 must be there
                if name in ("diff", "poly", "licon") or (gds_layer, datatype) == (67, 20):
                    fail(f"{gds_file} has no shapes on {name}")
                index = layout.layer(gds_layer, datatype)
            part = l2n.make_layer(index, f"{name}_{gds_layer}_{datatype}")
            if region is not None:
                combined.add(name)
            region = part if region is None else region + part
        regions[name] = region
    gate = regions["poly"] & regions["diff"]
    source_drain = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(source_drain, "sd")
    stack = ROUTING[: ROUTING.index(layer) + 1]
    polys = regions["poly"]
    for name in stack:
        if name in combined:
            l2n.register(regions[name], name)
    l2n.connect(gate)
    l2n.connect(polys)
    l2n.connect(source_drain)
    l2n.connect(regions["licon"])
    l2n.connect(gate, polys)
    l2n.connect(polys, regions["licon"])
    l2n.connect(source_drain, regions["licon"])
    l2n.connect(regions["licon"], regions["li1"])
    l2n.connect(regions["li1"])
    for upper, lower in zip(stack[1:], stack):
        via = regions[VIA_BELOW[upper]]
        l2n.connect(via)
        l2n.connect(regions[upper])
        l2n.connect(regions[lower], via)
        l2n.connect(via, regions[upper])
    l2n.extract_netlist()

    thickness = rules[layer]["thickness"]
    bare, base, slope, x_min = linear_parts(layer)
    metal = regions[layer]
    found = []
    # Groups without diffusion, at the PWL's value at zero
    texts = kdb.Texts()
    l2n.antenna_check(gate, 1.0, 0.0, regions[layer], 0.0, thickness, bare, [source_drain], texts)
    found += [(layer, "no diffusion", text, group_metal(l2n, metal, text)) for text in texts.each()]
    # Groups with diffusion, on the PWL's last line
    texts = kdb.Texts()
    l2n.antenna_check(gate, 1.0, 0.0, regions[layer], 0.0, thickness, base,
                      [[source_drain, slope]], texts)
    found += [(layer, "diffusion", text, group_metal(l2n, metal, text)) for text in texts.each()]
    return found


def group_metal(l2n, metal, text):
    # The metal of the group that a marker belongs to, flattened through the
    # cells and macros, found from the marker's point on that metal
    centre = text.bbox().center()
    for dx, dy in ((0, 0), (1, 1), (-1, 1), (1, -1), (-1, -1), (2, 0), (0, 2), (-2, 0), (0, -2)):
        point = kdb.DPoint((centre.x + dx) * layout.dbu, (centre.y + dy) * layout.dbu)
        net = l2n.probe_net(metal, point)
        if net is not None:
            return l2n.shapes_of_net(net, metal, True)
    return None


# ==== Check ===================================================================

# KLayout's label for a marker, for example
#   "agate: 0.2, pmetal: 399.6, pmetal_factor: 0.35, ametal_eff: 139.86,
#    adiodes: (0), diode_factors: (0), ratio: 699.3, max_ratio: 400"
VALUE = re.compile(r"(\w+):\s*(\([^)]*\)|[-\d.eE+]+)")


def number(value):
    # A diode entry is a list in brackets, one value per diode layer
    return sum(float(part) for part in value.strip("()").split(",") if part.strip())


violations = []
unparsed = []
for layer in ROUTING:
    for stage_layer, kind, text, shapes in run_stage(layer):
        values = dict((key, number(value)) for key, value in VALUE.findall(text.string))
        gate_area = values.get("agate_eff", values.get("agate"))
        metal = values.get("ametal_eff")
        diodes = values.get("adiodes")
        if gate_area is None or metal is None or diodes is None or gate_area <= 0:
            unparsed.append(f"{layer}: {text.string}")
            continue
        if kind == "diffusion" and diodes == 0.0:
            continue  # the group without diffusion is judged by the first rule
        ratio = metal / gate_area
        required = limit(layer, diodes)
        if ratio <= required:
            unparsed.append(f"{layer}: marker within the PWL limit ({ratio:.0f} <= {required:.0f}): {text.string}")
            continue
        box = text.bbox()
        violations.append((layer, ratio, required, gate_area, metal, diodes,
                           (box.center().x * layout.dbu, box.center().y * layout.dbu), shapes))
    print(f"{layer}: checked", flush=True)

# ==== Net names from the DEF ==================================================

# The DEF read with net names as a property of each routing shape; a marker's
# point names the net whose shape on that layer holds it
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "net"
config.lef_files = [tech_lef]
def_layout = kdb.Layout()
def_layout.read(def_file, options)
def_top = def_layout.cell(top_name)


def nets_of(layer, shapes):
    # The DEF nets with a routing shape on the layer that touches the group's
    # metal; a group of a macro's own metal alone names none
    names = set()
    if shapes is None:
        return "(group not found at the marker)"
    indexes = [def_layout.layer(info) for info in def_layout.layer_infos()
               if info.name.startswith(layer) or (info.layer, info.datatype) in GDS[layer]]
    for polygon in shapes.each():
        box = polygon.bbox()
        probe = kdb.DBox(box.left * layout.dbu, box.bottom * layout.dbu,
                         box.right * layout.dbu, box.top * layout.dbu)
        for index in indexes:
            for shape in def_top.begin_shapes_rec_touching(index, probe.to_itype(def_layout.dbu)):
                prop = shape.shape().property("net")
                if prop:
                    names.add(str(prop))
        if len(names) > 3:
            break
    return ", ".join(sorted(names)) or "(no routed net on the group's metal)"


# ==== Report ==================================================================

lines = [
    f"# Partial antenna check of {gds_file} with the cells' and macros' own layers",
    "# layer  ratio  limit  gate_um2  side_um2  diffusion_um2  x_um  y_um  net",
]
for layer, ratio, required, gate_area, metal, diodes, point, shapes in sorted(violations, key=lambda v: v[:7]):
    lines.append(f"{layer} {ratio:.0f} {required:.0f} {gate_area:.4f} {metal:.2f} {diodes:.4f} "
                 f"{point[0]:.2f} {point[1]:.2f} {nets_of(layer, shapes)}")
for item in unparsed:
    lines.append(f"unparsed: {item}")
lines.append(f"violations: {len(violations)}")
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[-40:]))

if unparsed:
    print(f"ANTENNA-GDS ERROR: {len(unparsed)} markers could not be read")
    sys.exit(2)
print("ANTENNA-GDS PASS" if not violations else f"ANTENNA-GDS FAIL: {len(violations)} groups")
sys.exit(1 if violations else 0)
