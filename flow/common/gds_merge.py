# GDS merge of a routed level
#
# Run as: klayout -zz -rd design_def=DEF -rd gds=OUT -rd lefs="LEF ..." -rd cells="GDS ..." -rd empty=PATTERN -r gds_merge.py
# Cells whose names match PATTERN have no layout in the kit and stay as outlines. Any other cell without a layout
# stops the merge.

import fnmatch
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Take the kit's layer map and reader settings
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_layout_files = [os.path.abspath(path) for path in cells.split()]
config.macro_resolution_mode = 0

# Read the DEF with the cells' layouts in place of their abstracts
layout = pya.Layout()
layout.read(design_def, options)
print(f"gds: read {design_def} with {len(config.macro_layout_files)} cell libraries")

# Keep only the outline of cells that have no layout
outline = layout.find_layer(235, 0)
missing = []
for cell in layout.each_cell():
    if cell.name == layout.top_cell().name:
        continue
    if fnmatch.fnmatch(cell.name, empty):
        for layer in layout.layer_indexes():
            if layer != outline:
                cell.shapes(layer).clear()
        print(f"gds: {cell.name} has no layout and stays an outline")
        continue
    if cell.is_empty() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    sys.exit(1)

# Write no dates into the library, so that the same layout gives the same bytes and its sign-off stays valid
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print(f"gds: wrote {gds}, top cell {layout.top_cell().name}")
