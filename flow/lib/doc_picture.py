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
# With the block's final netlist, its cells are coloured by unit (tile_units.py)
netlist_file = globals().get("netlist", "")
title = globals().get("title", "")

for path in [def_file] + lef_files + ([netlist_file] if netlist_file else []):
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

# ----------------------------------------------------------------------------
# Units of the tile's cells
# ----------------------------------------------------------------------------

# Legend entries with their colours and the units of tile_units.py. PE0 takes
# the deeper and PE1 the lighter shade of each datapath hue.
LEGEND = [
    ("PE0 multiplier", 0xc0392b, ["pe0.multiplier"]),
    ("PE1 multiplier", 0xf1948a, ["pe1.multiplier"]),
    ("PE0 align/add/normalize", 0x1f5fa8, ["pe0.adder"]),
    ("PE1 align/add/normalize", 0x85b8ea, ["pe1.adder"]),
    ("PE0 accumulator", 0x1e8449, ["pe0.accumulator"]),
    ("PE1 accumulator", 0x8fd19e, ["pe1.accumulator"]),
    ("switchbox", 0xf1c40f, ["pe0.switchbox", "pe1.switchbox"]),
    ("context store", 0x7d3c98, ["pe0.context", "pe1.context", "context"]),
    ("merge", 0xe67e22, ["merge"]),
    ("skids, ports, control", 0x8b5a2b, ["chain", "pe0.control", "pe1.control", "control"]),
    ("clock tree, buffers", 0xa6a6a6, ["clock", "buffer"]),
]
UNASSIGNED = ("unassigned", 0x000000, [None])

units = {}
if netlist_file:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import tile_units

    units = tile_units.assign(netlist_file, lef_files)
    tile_units.report(units)
    legend_units = set(unit for entry in LEGEND for unit in entry[2])
    for unit in set(units.values()):
        if unit is not None and unit not in legend_units:
            sys.stderr.write("picture: unit " + unit + " has no legend entry\n")
            sys.exit(1)

physical_only = re.compile(r"^(FILLER|TAPCELL|DECAP)")
register = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
macros = []
cell_boxes = pya.Region()
register_boxes = pya.Region()
legend = LEGEND + ([UNASSIGNED] if None in units.values() else [])
unit_entry = dict((unit, index) for index, entry in enumerate(legend) for unit in entry[2])
unit_boxes = [pya.Region() for entry in legend]
unit_counts = [0 for entry in legend]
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
    elif physical_only.match(name):
        continue
    elif netlist_file:
        instance_name = instance.property(1).replace("\\", "")
        if instance_name not in units:
            sys.stderr.write("picture: " + instance_name + " is not in " + netlist_file + "\n")
            sys.exit(1)
        index = unit_entry[units[instance_name]]
        unit_boxes[index].insert(box)
        unit_counts[index] += 1
    elif split_registers and register.match(name):
        register_boxes.insert(box)
    else:
        cell_boxes.insert(box)
canvas.shapes(cell_layer).insert(cell_boxes.merged())
canvas.shapes(register_layer).insert(register_boxes.merged())
if netlist_file:
    placed = sum(unit_counts)
    if placed != len(units):
        sys.stderr.write("picture: %d cells in the DEF, %d in the netlist\n" % (placed, len(units)))
        sys.exit(1)
    for index, (text, colour, entry_units) in enumerate(legend):
        canvas.shapes(picture.layer(10 + index, 0)).insert(unit_boxes[index].merged())
        print("picture: %-28s %6d cells" % (text, unit_counts[index]))

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

# One pixel and the text height in database units, so that text keeps its
# size in pixels
pixel = die.width() / width
text_size = int(pixel * 12)


def label(text, x, y, rotation=0, halign=pya.HAlign.HAlignCenter, size=text_size):
    shape = pya.Text(text, pya.Trans(rotation, False, int(x), int(y)))
    shape.size = int(size)
    shape.halign = halign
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

# Title above and legend below the die. The left column pairs the two PEs'
# shades of a unit on one row, under a PE0 and a PE1 head; the right column
# holds the tile's other units.
margin = int(round(1 / picture.dbu))
frame = die.enlarged(margin)
if title:
    frame.top = die.top + int(pixel * 22)
    label(title, die.center().x, die.top + pixel * 12)
if netlist_file:
    step = pixel * 18
    first = die.bottom - pixel * 16
    pe_rows = []
    other_rows = 0
    swatches = []
    texts = []
    for index, (text, colour, entry_units) in enumerate(legend):
        pe = re.match(r"PE([01]) (.*)$", text)
        if pe:
            if pe.group(2) not in pe_rows:
                pe_rows.append(pe.group(2))
                texts.append((pe.group(2), die.left + pixel * 70, len(pe_rows)))
            swatches.append((index, die.left + pixel * (6 + 36 * int(pe.group(1))), len(pe_rows)))
        else:
            swatches.append((index, die.center().x + pixel * 18, other_rows))
            texts.append((text, die.center().x + pixel * 42, other_rows))
            other_rows += 1
    for slot, head in enumerate(["PE0", "PE1"] if pe_rows else []):
        label(head, die.left + pixel * (15 + 36 * slot), first, 0, pya.HAlign.HAlignCenter, pixel * 11)
    for index, x, row in swatches:
        y = first - row * step
        swatch = pya.Box(int(x), int(y - pixel * 6), int(x + pixel * 18), int(y + pixel * 6))
        canvas.shapes(picture.layer(10 + index, 0)).insert(swatch)
    for text, x, row in texts:
        label(text, x, first - row * step, 0, pya.HAlign.HAlignLeft, pixel * 11)
    rows = max(1 + len(pe_rows), other_rows)
    frame.bottom = die.bottom - int(pixel * 16 + rows * step)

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
for index, (text, colour, entry_units) in enumerate(legend if netlist_file else []):
    show(10 + index, colour, colour)
show(6, 0x000000, 0x000000)

# The die fills the width; the title and the legend add their own height
height = int(width * (frame.height() - 2 * margin) / die.width())
view.save_image_with_options(png_file, width, height, 0, 3, 0, frame.to_dtype(picture.dbu), False)
print("picture: " + png_file + " " + str(width) + "x" + str(height))
