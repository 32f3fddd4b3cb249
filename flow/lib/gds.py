# ============================================================================
# gds.py : GDS of a routed block merged with cell layouts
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

# The reader passes over a file that is not there without a word
for path in [def_file, technology_file] + lef_files + cell_gds_files:
    if not os.path.isfile(path):
        sys.stderr.write("gds: " + path + " does not exist\n")
        sys.exit(1)

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------

# The technology file lists its LEF relative to the folder of the DEF, so a
# DEF read from elsewhere would lose its vias with a warning alone. Every LEF
# is named here with its full path instead.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# Cells come from their own layouts, never from LEF geometry
config.macro_resolution_mode = 2
config.macro_layout_files = cell_gds_files

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A cell that no layout supplied is left empty, which the decks would read
# as missing devices, so the merge stops on it.
missing = sorted({layout.cell(index).name for index in top.each_child_cell()
                  if layout.cell(index).is_ghost_cell() or layout.cell(index).bbox().empty()})
if missing:
    sys.stderr.write("gds: no layout for " + ", ".join(missing) + "\n")
    sys.exit(1)

if len(layout.top_cells()) != 1:
    names = ", ".join(cell.name for cell in layout.top_cells())
    sys.stderr.write("gds: more than one top cell: " + names + "\n")
    sys.exit(1)

layout.write(gds_file)
print("gds: %s, top cell %s, %d cells, %d instances" %
      (gds_file, top.name, layout.cells(), top.child_instances()))
