# ------------------------------------------------------------------------------
# stream_gds.py
# KLayout stream of the routed DEF to GDS
# ------------------------------------------------------------------------------

import os
import sys

import pya

# ==== Inputs ==================================================================

# Set by klayout -rd on the command line
def_file = globals().get("def_file")
gds_file = globals().get("gds_file")
top_name = globals().get("top_name", "emporia_wvd")
if not def_file or not gds_file:
    sys.exit("stream_gds.py needs -rd def_file=... -rd gds_file=...")

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A")
cells = os.path.join(kit, "libs.ref", "sky130_fd_sc_hd")
srams = os.path.join(kit, "libs.ref", "sky130_sram_macros")
sram_name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ==== DEF with the kit's LEFs =================================================

# The LEF paths are absolute, because KLayout would otherwise look for them
# beside the DEF and drop the signal vias with a warning only
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sky130A.map")
lefdef.lef_files = [
    os.path.join(cells, "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(cells, "lef", "sky130_fd_sc_hd.lef"),
    os.path.join(srams, "lef", sram_name + ".lef"),
]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# ==== Cell layouts ============================================================

# The LEF abstracts are cleared and filled again from the kit's GDS, keeping
# the via cells that the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in (os.path.join(cells, "gds", "sky130_fd_sc_hd.gds"),
            os.path.join(srams, "gds", sram_name + ".gds")):
    layout.read(gds)

# ==== Checks and output =======================================================

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

empty = [cell.name for cell in output.each_cell()
         if cell.cell_index() != output_top.cell_index() and cell.is_empty()
         and not cell.name.startswith("VIA")]
if empty:
    for name in empty:
        print(f"cell without layout: {name}")
    sys.exit(f"{len(empty)} cells have no layout")

# KLayout stamps the library and every cell header with the time of
# writing, so two streams of one DEF differed in their date fields. Without
# timestamps the file depends on the DEF alone.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(gds_file, save_options)
print(f"wrote {gds_file}")
