# ============================================================================
# doc_picture.py : document picture of a routed layout
# ============================================================================

import os
import re
import sys

import pya

# Inputs from klayout -rd
def_file = os.path.abspath(def_file)
png_file = os.path.abspath(png_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
width = int(globals().get("width", "640"))
split_registers = globals().get("registers", "0") == "1"

for path in [def_file] + lef_files:
    if not os.path.isfile(path):
        sys.stderr.write("picture: " + path + " does not exist\n")
        sys.exit(1)

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------

# Supply nets are left out, since at this scale their straps hide the floorplan
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_regions = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_pins = False
config.instance_property_name = 1

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)

die_layer = picture.layer(1, 0)
wire_layer = picture.layer(2, 0)
cell_layer = picture.layer(3, 0)
tile_layer = picture.layer(4, 0)
sram_layer = picture.layer(5, 0)
text_layer = picture.layer(6, 0)
register_layer = picture.layer(7, 0)

die = top.bbox()
canvas.shapes(die_layer).insert(die)

# Signal wires of the block itself
routing = re.compile(r"^M\d+$")
for index in source.layer_indexes():
    info = source.get_info(index)
    if routing.match(info.name or ""):
        canvas.shapes(wire_layer).insert(top.shapes(index))

# Component boxes, taken from the LEF sizes. Via cells carry no instance
# name, and fill and tap cells are left out.
sizes = {}
for path in lef_files:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(source.dbu)

physical_only = re.compile(r"^(FILLER|TAPCELL|DECAP)")
register = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
macros = []
cell_boxes = pya.Region()
register_boxes = pya.Region()
for instance in top.each_inst():
    if instance.property(1) is None:
        continue
    name = instance.cell.name
    if name not in sizes:
        sys.stderr.write("picture: no LEF size for " + name + "\n")
        sys.exit(1)
    box = sizes[name].transformed(instance.trans)
    if name == "cgra_tile":
        canvas.shapes(tile_layer).insert(box)
        macros.append(("tile", instance, box))
    elif name.startswith("fakeram"):
        canvas.shapes(sram_layer).insert(box)
        macros.append(("sram", instance, box))
    elif split_registers and register.match(name):
        register_boxes.insert(box)
    elif not physical_only.match(name):
        cell_boxes.insert(box)
canvas.shapes(cell_layer).insert(cell_boxes.merged())
canvas.shapes(register_layer).insert(register_boxes.merged())

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

# Text height in database units, so that it keeps its size in pixels
text_size = int(die.width() / width * 12)


def label(text, x, y, rotation=0):
    shape = pya.Text(text, pya.Trans(rotation, False, int(x), int(y)))
    shape.size = text_size
    shape.halign = pya.HAlign.HAlignCenter
    shape.valign = pya.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(shape)


for kind, instance, box in macros:
    number = re.search(r"\[(\d+)\]", instance.property(1)).group(1)
    center = box.center()
    if kind == "tile":
        label("tile " + number, center.x, center.y)
    else:
        label("SRAM " + number, center.x, center.y, 1)

# The control block and the ports fill the strip west of the tiles
if macros:
    west = min(box.left for kind, instance, box in macros)
    label("control", (die.left + west) / 2, die.center().y, 1)

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.set_config("default-text-size", "1")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, pattern=0, line=1):
    properties = pya.LayerPropertiesNode()
    properties.source = str(layer) + "/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)


show(1, 0xffffff, 0x606060, 1)
show(2, 0xdadada, 0xdadada)
show(7, 0xb04a8a, 0xb04a8a)
show(3, 0x4f9a57, 0x4f9a57)
show(4, 0x8fb3e0, 0x2b5c9e, 0, 2)
show(5, 0xf0b070, 0xa85a10, 0, 2)
show(6, 0x000000, 0x000000)

height = int(width * die.height() / die.width())
view.save_image_with_options(png_file, width, height, 0, 3, 0, die.to_dtype(picture.dbu).enlarged(1), False)
print("picture: " + png_file + " " + str(width) + "x" + str(height))
