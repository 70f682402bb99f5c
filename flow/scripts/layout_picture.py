import os
import sys

import pya

# INPUTS
for name in ("def", "lefs", "out"):
    if name not in globals():
        sys.exit("usage: klayout -zz -r flow/scripts/layout_picture.py -rd def=IN.def "
                 "-rd lefs=\"A.lef B.lef\" -rd out=OUT.png [-rd width=PIXELS]")
def_file = globals()["def"]
lef_files = lefs.split()
for path in [def_file] + lef_files:
    if not os.path.isfile(path):
        sys.exit(f"layout_picture.py: no file {path}")
width = int(globals().get("width", "1600"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")

# READ
technology = pya.Technology()
technology.load(os.path.join(platform, "asap7.lyt"))
# lefdef_config hands out a copy, so it is changed whole and set back.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_obstructions = False
config.produce_labels = False
config.dbu = 0.001
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("no-stipple", "true")

# Only outlines, upper metal and pins are shown, which is what the floorplan needs. Lower
# metal inside the cells would hide the placement.
shown = {(235, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0),
         (40, 251), (50, 251), (60, 251), (70, 251)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

layout = view.cellview(0).layout()
if layout.top_cell() is None:
    sys.exit(f"layout_picture.py: {def_file} gave no top cell")
view.zoom_fit()

box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"layout_picture.py: wrote {out} ({width} x {height})")
