import os
import sys

import klayout.db as db

top_name, def_file, gds_out = sys.argv[1:4]
platform_dir = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
gds_files = os.environ["CELL_GDS"].split() + os.environ["MACRO_GDS"].split()

# DEF WITH LEF ABSTRACTS
# The technology file names its LEFs relative to the DEF, so the list is replaced by absolute paths
# to avoid a stream without vias.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# CELL AND SRAM LAYOUTS
library = db.Layout()
for path in gds_files:
    library.read(path)

replaced = 0
missing = []
for index in range(layout.cells()):
    cell = layout.cell(index)
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name.startswith("sky130_"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

# TOP-LEVEL PINS ON DRAWING
# Pin shapes are copied from datatype 16 to the drawing layer, so that wires of the parent reach them.
for number in (68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, 20)
    top.shapes(drawing_layer).insert(top.shapes(pin_layer))

if missing:
    sys.exit(f"no layout for {' '.join(sorted(missing))}")
print(f"{replaced} cells taken from the kit's GDS")
layout.write(gds_out)
