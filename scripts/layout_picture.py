import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Render a small PNG of a flc layout from its DEF.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--wires", action="store_true", help="draw the signal wires on met1 to met4 as well")
arguments = parser.parse_args()

# LIBRARIES
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
lefs = [
    os.path.join(pdk, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(pdk, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
    os.path.join(pdk, "sky130_sram_macros", "lef", "sky130_sram_1kbyte_1rw1r_8x1024_8.lef"),
    os.path.join(pdk, "sky130_sram_macros", "lef", "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
]

config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
options = db.LoadLayoutOptions()
options.lefdef_config = config

# Cell sizes from the LEFs, because the reader gives library cells no shapes
sizes = {}
for lef in lefs[1:]:
    with open(lef) as handle:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S):
            sizes[name] = (float(width), float(height))

source = db.Layout()
source.read(arguments.def_file, options)
top = source.top_cell()

# PICTURE LAYOUT
# Standard cells, macros, gap blockages and the die edge go on layers of their
# own, so the picture shows placement rather than every drawn shape.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("flc")
cells = picture.layer(1, 0)
macros = picture.layer(2, 0)
blockages = picture.layer(3, 0)
edge = picture.layer(4, 0)

for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or "tapvpwr" in name or "fill" in name or "decap" in name:
        continue
    width, height = sizes[name]
    box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    target = macros if name.startswith("sky130_sram") else cells
    canvas.shapes(target).insert(box.to_itype(picture.dbu))

blockage_index = source.find_layer(db.LayerInfo("BLOCKAGE"))
if blockage_index is not None:
    for shape in top.shapes(blockage_index).each():
        canvas.shapes(blockages).insert(shape.bbox())

# Signal wires in light colours by layer, drawn over the cells
if arguments.wires:
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name in ("met1", "met2", "met3", "met4"):
            target = picture.layer(10 + int(info.name[-1]), 0)
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                canvas.shapes(target).insert(iterator.shape().bbox().transformed(iterator.trans()))
                iterator.next()

die = top.bbox()
for box in (db.Box(die.left, die.bottom, die.right, die.bottom + 2000),
            db.Box(die.left, die.top - 2000, die.right, die.top),
            db.Box(die.left, die.bottom, die.left + 2000, die.top),
            db.Box(die.right - 2000, die.bottom, die.right, die.top)):
    canvas.shapes(edge).insert(box)

scratch = os.path.join(tempfile.mkdtemp(), "picture.gds")
picture.write(scratch)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier()

colours = {1: (0x4a7bb7, 1), 2: (0x555555, 0), 3: (0xe0a030, 2), 4: (0x000000, 0),
           11: (0x9ecae1, 0), 12: (0xa1d99b, 0), 13: (0xfdae6b, 0), 14: (0xbcbddc, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    colour, pattern = colours.get(number, (0x000000, 0))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
height = int(arguments.width / 1.6)
view.save_image(arguments.png, arguments.width, height)
print(f"layout picture {arguments.png}, {arguments.width} x {height}")
