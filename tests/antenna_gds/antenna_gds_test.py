# ------------------------------------------------------------------------------
# antenna_gds_test.py
# Cases for scripts/antenna_gds.py: small layouts with a known outcome
# ------------------------------------------------------------------------------
#
# Each case is drawn here in the kit's GDS layers and checked by the script.
# A gate of 0.2 um2 (poly over diffusion) joins li1 through a poly contact and
# met1 through mcon. The cases differ in the metal on the gate's net and in
# where a 1 um2 diode joins it.
#
# Usage: klayout -zz -r tests/antenna_gds/antenna_gds_test.py -rd out_dir=DIR
#            -rd tech_lef=TECH_LEF

import os
import subprocess
import sys

import pya as kdb

out_dir = globals().get("out_dir")
tech_lef = globals().get("tech_lef")
if not out_dir or not tech_lef:
    sys.exit("antenna_gds_test.py needs -rd out_dir=... -rd tech_lef=...")
os.makedirs(out_dir, exist_ok=True)
script = "scripts/antenna_gds.py"

LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
          "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
          "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
          "via4": (71, 44), "met5": (72, 20)}


def draw(name, shapes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("emporia_wvd")
    # one small shape on each layer far away, so that every layer exists
    for index, pair in enumerate(LAYERS.values()):
        top.shapes(layout.layer(*pair)).insert(kdb.DBox(900 + 2 * index, 900, 900.5 + 2 * index, 900.5))
    for layer, box in shapes:
        top.shapes(layout.layer(*LAYERS[layer])).insert(kdb.DBox(*box))
    path = os.path.join(out_dir, name + ".gds")
    layout.write(path)
    return path


def gate_to_met1():
    # A 0.2 x 1 um gate whose poly runs up to a contact, li1 and mcon
    return [("diff", (0, 0, 1, 1)), ("poly", (0.4, -0.2, 0.6, 1.4)),
            ("licon", (0.45, 1.2, 0.55, 1.3)), ("li1", (0.35, 1.15, 0.65, 1.35)),
            ("mcon", (0.45, 1.2, 0.55, 1.3))]


def diode(x, joined_by):
    # A 1 x 1 um diffusion with a contact to li1, and mcon up to met1; with
    # joined_by met2 a via and a met2 stub join it to the net
    shapes = [("diff", (x, 3, x + 1, 4)), ("licon", (x + 0.45, 3.45, x + 0.55, 3.55)),
              ("li1", (x + 0.35, 1.15, x + 0.65, 3.65)), ("mcon", (x + 0.45, 1.2, x + 0.55, 1.3))]
    return shapes


cases = []
# 1. 200 um of met1 and no diffusion: side area 0.35 x 400.6 = 140 um2 over
#    0.2 um2 is 701, above the 400 that the PWL gives without diffusion
cases.append(("no_diode", gate_to_met1() + [("met1", (0.35, 1.15, 200, 1.35))], 1, "met1"))
# 2. The same net with a diode joined by met1 at its far end: the limit is
#    2609 + 400 x (1 - 0.0225), so the group passes
cases.append(("diode_met1", gate_to_met1() + [("met1", (0.35, 1.15, 200, 1.35))] + diode(198, "met1"), 0, None))
# 3. The diode joined only through met2: when met1 is etched the gate's
#    group holds no diffusion, so met1 breaks the rule as in case 1
shapes = gate_to_met1() + [("met1", (0.35, 1.15, 190, 1.35))]
shapes += [("diff", (198, 3, 199, 4)), ("licon", (198.45, 3.45, 198.55, 3.55)),
           ("li1", (198.35, 3.35, 198.65, 3.65)), ("mcon", (198.45, 3.45, 198.55, 3.55)),
           ("met1", (198.3, 3.3, 198.7, 3.7)), ("via", (198.43, 3.43, 198.57, 3.57)),
           ("via", (189.73, 1.18, 189.87, 1.32)), ("met2", (189.6, 1.1, 198.8, 3.8))]
cases.append(("diode_met2", shapes, 1, "met1"))
# 4. 1000 um of met3 with the diode joined by met1: the side area
#    0.8 x 2000 = 1600 um2 over 0.2 um2 is 8000, above 2600 + 400 x 1
shapes = gate_to_met1() + [("met1", (0.35, 1.15, 2, 1.35)), ("via", (1.5, 1.18, 1.64, 1.32)),
                           ("met2", (1.4, 1.1, 2.4, 1.4)), ("via2", (2.0, 1.1, 2.2, 1.3)),
                           ("met3", (1.9, 1.0, 1000, 1.3))] + diode(0.8, "met1")
cases.append(("long_met3_diode", shapes, 1, "met3"))

empty_def = os.path.join(out_dir, "empty.def")
with open(empty_def, "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN emporia_wvd ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                 "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;\nEND DESIGN\n")

failures = 0
for name, shapes, expected, layer in cases:
    gds = draw(name, shapes)
    report = os.path.join(out_dir, name + ".txt")
    result = subprocess.run(["klayout", "-zz", "-r", script, "-rd", f"gds_file={gds}",
                             "-rd", f"def_file={empty_def}", "-rd", f"tech_lef={tech_lef}",
                             "-rd", f"report_file={report}", "-rd", "threads=2"],
                            capture_output=True, text=True)
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    found = [line for line in lines if line.split()[:1] == [layer]] if layer else []
    ok = result.returncode == expected and (expected == 0 or found)
    print(f"{'ok  ' if ok else 'MISS'} {name}: exit {result.returncode}, expected {expected}"
          + (f"; {found[0]}" if found else ""))
    if not ok:
        failures += 1
        print(result.stdout[-2000:], result.stderr[-2000:])
print("antenna-gds cases: " + ("all as expected" if not failures else f"{failures} not as expected"))
sys.exit(1 if failures else 0)
