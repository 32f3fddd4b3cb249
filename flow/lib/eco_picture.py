# ============================================================================
# eco_picture.py : picture of the cells that an ECO added
# ============================================================================

import os
import re
import sys

import pya

# Inputs from klayout -rd
def_file = os.path.abspath(def_file)
changes_file = os.path.abspath(changes_file)
png_file = os.path.abspath(png_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
width = int(globals().get("width", "640"))

for path in [def_file, changes_file] + lef_files:
    if not os.path.isfile(path):
        sys.stderr.write("eco picture: " + path + " does not exist\n")
        sys.exit(1)

# ----------------------------------------------------------------------------
# Added cells from the ECO stage's record
# ----------------------------------------------------------------------------

added = set()
with open(changes_file) as record:
    for line in record:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "added" and not fields[2].startswith("FILLER"):
            added.add(fields[1].replace("\\", ""))
if not added:
    sys.stderr.write("eco picture: " + changes_file + " lists no added cell\n")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Layout from the DEF
# ----------------------------------------------------------------------------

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

sizes = {}
for path in lef_files:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(source.dbu)

# ----------------------------------------------------------------------------
# Cells: start cells grey, added cells red, macros outlined in blue
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
start_layer = picture.layer(1, 0)
added_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)

physical_only = re.compile(r"^(FILLER|TAPCELL|DECAP)")
found = 0
added_region = pya.Region()
for instance in top.each_inst():
    if instance.property(1) is None:
        continue
    name = instance.cell.name
    if physical_only.match(name):
        continue
    if name not in sizes:
        sys.stderr.write("eco picture: no LEF size for " + name + "\n")
        sys.exit(1)
    box = sizes[name].transformed(instance.trans)
    if name == "cgra_tile" or name.startswith("fakeram"):
        canvas.shapes(macro_layer).insert(box)
    elif instance.property(1).replace("\\", "") in added:
        # drawn 0.5 um larger, so that single cells show at this scale
        canvas.shapes(added_layer).insert(box.enlarged(int(0.5 / source.dbu), int(0.5 / source.dbu)))
        added_region.insert(box)
        found += 1
    else:
        canvas.shapes(start_layer).insert(box)
if found != len(added):
    sys.stderr.write("eco picture: %d of %d added cells are in %s\n" % (found, len(added), def_file))
    sys.exit(1)

# The window holds every added cell with a margin of 10 um
window = added_region.bbox().enlarged(int(10.0 / source.dbu), int(10.0 / source.dbu))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
index = view.show_layout(picture, False)
for layer, fill, frame, dither in [(start_layer, 0x9e9e9e, 0x6e6e6e, 0),
                                   (macro_layer, 0xffffff, 0x1f5fa8, 1),
                                   (added_layer, 0xc0392b, 0x7b241c, 0)]:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (picture.get_info(layer).layer, index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(window.to_dtype(source.dbu)).enlarged(0.0, 3.0))
height = int(width * window.height() / max(window.width(), 1)) + 40
view.save_image(png_file, width, height)
print("eco picture: %s, %d added cells in a %.1f by %.1f um window" %
      (png_file, found, window.width() * source.dbu, window.height() * source.dbu))
