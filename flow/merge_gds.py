import os
import re
import sys

import pya

# INPUTS
platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["IN_DEF"]
gds_out = os.environ["OUT_GDS"]
lef_files = os.environ["LEF_FILES"].split()
cell_gds = os.environ["CELL_GDS"].split()
empty_allowed = os.environ.get("GDS_ALLOW_EMPTY", "")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# CELL LAYOUTS
# The library cells are taken from their GDS, so the DEF reader draws only the wires, vias and pins.
layouts = []
for name in cell_gds:
    layout = pya.Layout()
    layout.read(name)
    layouts.append(layout)
config.macro_layouts = layouts
config.macro_resolution_mode = 2

top = pya.Layout()
top.read(def_file, options)
top_cell = top.top_cell()

# EMPTY CELLS
# A cell left empty means that the DEF placed a master with no drawn layout. Only the SRAM abstracts may be empty.
missing = []
for cell in top.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if not (empty_allowed and re.fullmatch(empty_allowed, cell.name)):
            missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(set(missing))))
    sys.exit(1)

top.write(gds_out)
print("wrote %s, top cell %s" % (gds_out, top_cell.name))
