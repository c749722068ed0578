import re
import sys

import pya

# LAYOUT FROM THE DEF
# The layer map and reader options are the platform's; the LEF files are given whole, since the technology
# file names them relative to a folder that is not ours.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF placed is emptied and filled again from the kit's GDS, vias aside, which the DEF
# reader drew itself.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        placed.add(cell.name)
        cell.clear()

for gds in cell_gds.split():
    layout.read(gds)

# MISSING LAYOUTS
# Only the cells that the pattern allows may stay empty; the SRAMs are black boxes with no layout in the kit.
empty = re.compile(allow_empty)
missing = []
for cell in layout.each_cell():
    if cell.name in placed and cell.is_empty() and not empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print("GDS cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# TOP CELL ONLY
# The kit's GDS files bring every cell of their libraries, so the tree under the design's top cell is copied
# into a layout of its own before it is written.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

# FIXED DATES
# The library and structure records would hold the date of the build; written without them, a rebuild from
# the same DEF gives the same file byte for byte.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print("GDS %s, %d cells under %s" % (gds_file, len(list(result.each_cell())), top.name))
