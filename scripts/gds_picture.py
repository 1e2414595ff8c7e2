# ------------------------------------------------------------------------------
# gds_picture.py
# PNG picture of the routed GDS
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/gds_picture.py -rd gds_file=GDS -rd png_file=PNG
# Only the metal and via layers are shown, so the routing and the grid stay
# readable at a small size.

import os
import sys

import pya

gds_file = globals().get("gds_file")
png_file = globals().get("png_file")
width = int(globals().get("width", "1200"))
if not gds_file or not png_file:
    sys.exit("gds_picture.py needs -rd gds_file=... -rd png_file=...")

# ==== Layers shown ============================================================

# sky130 GDS layer numbers of met1 to met5 and their vias, with boundaries
SHOWN = {(68, 20), (68, 44), (69, 20), (69, 44), (70, 20), (70, 44),
         (71, 20), (71, 44), (72, 20), (235, 4)}

# ==== Render ==================================================================

view = pya.LayoutView()
view.load_layout(gds_file, True)
properties = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "klayout",
                          "tech", "sky130A.lyp")
view.load_layer_props(properties)

node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    layer.visible = (layer.source_layer, layer.source_datatype) in SHOWN
    node.next()

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
