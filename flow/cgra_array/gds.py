# ============================================================================
# gds.py : cgra_array GDS merged with cell and tile layouts
# ============================================================================

import os
import sys

import pya

# Inputs from klayout -rd
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
technology_file = os.path.abspath(technology_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
cell_gds_files = [os.path.abspath(path) for path in cell_gds_files.split()]
empty_cells = set(empty_cells.split())

for path in [def_file, technology_file] + lef_files + cell_gds_files:
    if not os.path.isfile(path):
        sys.stderr.write("gds: " + path + " does not exist\n")
        sys.exit(1)

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# Every LEF is named with its full path, since the technology file counts its
# own from the folder of the DEF and a DEF read from elsewhere would lose its
# vias with a warning alone
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# Cells and the tile come from their own layouts, never from LEF geometry
config.macro_resolution_mode = 2
config.macro_layout_files = cell_gds_files

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Only the cells named as black boxes may stay without a layout
missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if layout.cell(index).is_ghost_cell() or layout.cell(index).bbox().empty()})
unexpected = [name for name in missing if name not in empty_cells]
if unexpected:
    sys.stderr.write("gds: no layout for " + ", ".join(unexpected) + "\n")
    sys.exit(1)

# A ghost cell would be left out of the file, so each black box is written as
# an empty cell under its own name
for name in missing:
    layout.cell(name).ghost_cell = False

if len(layout.top_cells()) != 1:
    names = ", ".join(cell.name for cell in layout.top_cells())
    sys.stderr.write("gds: more than one top cell: " + names + "\n")
    sys.exit(1)

layout.write(gds_file)
print("gds: %s, top cell %s, %d cells, %d instances, %s without a layout" %
      (gds_file, top.name, layout.cells(), top.child_instances(), ", ".join(missing) or "none"))
