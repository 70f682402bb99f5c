import os
import sys

import pya


# klayout -r drops the text of sys.exit(text) and returns 0, so errors are written here.
def fail(message):
    sys.stderr.write(f"layout_picture.py: {message}\n")
    sys.exit(1)


# INPUTS
for name in ("def", "lefs", "out"):
    if name not in globals():
        fail("usage: klayout -zz -r flow/scripts/layout_picture.py -rd def=IN.def "
             "-rd lefs=\"A.lef B.lef\" -rd out=OUT.png [-rd width=PIXELS] "
             "[-rd blocks=\"MACRO=MACRO.def ...\"]")
def_file = globals()["def"]
# The reader takes a relative LEF path from the DEF's folder, so every path is made absolute.
lef_files = [os.path.abspath(path) for path in lefs.split()]
block_defs = {}
for entry in globals().get("blocks", "").split():
    macro, separator, block_def = entry.partition("=")
    if not separator or not macro or not block_def:
        fail(f"blocks entry {entry} is not MACRO=FILE.def")
    block_defs[macro] = block_def
for path in [def_file] + lef_files + list(block_defs.values()):
    if not os.path.isfile(path):
        fail(f"no file {path}")
width = int(globals().get("width", "1600"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")

# PHYSICAL CELLS
# Fillers, decaps and taps fill every row of a finished block, so they are left out and the
# picture shows where the logic is placed.
physical = set()
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["CLASS", "CORE"] and words[2:3] in (["SPACER"], ["WELLTAP"]):
                physical.add(macro)


def drop_physical(layout):
    for cell in list(layout.each_cell()):
        if cell.name in physical:
            layout.delete_cell(cell.cell_index())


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
outline_name = config.cell_outline_layer
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, "")
layout = view.cellview(0).layout()
if layout.top_cell() is None:
    fail(f"{def_file} gave no top cell")
drop_physical(layout)

# BLOCKS
def die_box(cell):
    box = pya.Box()
    owner = cell.layout()
    for index in owner.layer_indexes():
        if owner.get_info(index).name == outline_name:
            for shape in cell.shapes(index).each():
                box += shape.bbox()
    return box


# A block's abstract is emptied and filled with the cells of its own DEF. The DEF is shifted
# so that its die lands on the abstract's outline, because the reader places the abstract by
# its LEF outline and orientation, and every instance then shows the block the same way.
for macro, block_def in block_defs.items():
    abstract = layout.cell(macro)
    if abstract is None:
        fail(f"{def_file} places no {macro}")
    outline = die_box(abstract)

    block_layout = pya.Layout()
    block_layout.read(block_def, options)
    block = block_layout.top_cell()
    if block.name != macro:
        fail(f"{block_def} is the DEF of {block.name}, not of {macro}")
    drop_physical(block_layout)
    die = die_box(block)
    if outline.empty() or die.width() != outline.width() or die.height() != outline.height():
        fail(f"die of {block_def} {die} does not match the outline of {macro} {outline}")

    abstract.clear()
    abstract.copy_tree(block)
    abstract.transform(pya.Trans(outline.p1 - die.p1))
    print(f"layout_picture.py: {macro} drawn from {block_def}")

# OUTLINES
# The die shares its layer with the cell outlines. It is moved to the die-area layer and drawn
# as a frame, because its fill would cover every cell inside.
outline_layer = [index for index in layout.layer_indexes()
                 if layout.get_info(index).name == outline_name][0]
die_layer = layout.layer(pya.LayerInfo(235, 5))
for cell in [layout.top_cell()] + [layout.cell(macro) for macro in block_defs]:
    cell.shapes(die_layer).insert(cell.shapes(outline_layer))
    cell.shapes(outline_layer).clear()

# The viewer leaves out many instances that are smaller than a pixel, which thins out the
# placement, so the outlines are copied flat into the top cell.
top = layout.top_cell()
top.shapes(outline_layer).insert(pya.Region(top.begin_shapes_rec(outline_layer)))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index():
        cell.shapes(outline_layer).clear()

# VIEW
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Only outlines, upper metal and pins are shown, which is what the floorplan needs. Lower
# metal inside the cells would hide the placement. The cells are filled without a frame,
# since at a few hundred nanometres a pixel the frames of abutting rows merge into one block,
# and transparent, so that the upper metal over them stays visible.
shown = {(235, 0), (235, 5), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0),
         (40, 251), (50, 251), (60, 251), (70, 251)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = (properties.source_layer, properties.source_datatype)
    properties.visible = source in shown
    if source == (235, 0):
        properties.dither_pattern = 0
        properties.width = 0
        properties.transparent = True
    elif source == (235, 5):
        properties.dither_pattern = 1
        properties.frame_color = 0x000000
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()

box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"layout_picture.py: wrote {out} ({width} x {height})")
