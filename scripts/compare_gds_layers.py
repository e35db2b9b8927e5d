# Layer comparison of two GDS files
#
# Run as: klayout -zz -rd before=GDS -rd after=GDS [-rd report=FILE] -r scripts/compare_gds_layers.py
# Each layer and datatype of either file is flattened from its top cell, and the two are compared by XOR. The
# report lists every layer with its shape counts and the area that differs; it judges nothing.

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Name the layers as the kit's layer properties do
names = {}
with open(os.path.join(platform, "KLayout", "asap7.lyp")) as file:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", file.read()):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)

# Read both files
layouts = {}
for side in ("before", "after"):
    layout = pya.Layout()
    layout.read(globals()[side])
    layouts[side] = layout
    print(f"compare: read {globals()[side]}, top cell {layout.top_cell().name}")

# Compare each layer's flattened shapes in a shared store, which keeps the cells' hierarchy for the XOR
store = pya.DeepShapeStore()
store.threads = int(os.environ.get("COMPARE_THREADS", "4"))
keys = sorted({(info.layer, info.datatype) for layout in layouts.values() for info in layout.layer_infos()})
lines = ["layer\tdatatype\tname\tshapes before\tshapes after\tdiffering area um2\tdiffers"]
differing = []
for layer, datatype in keys:
    regions = {}
    for side, layout in layouts.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions[side] = pya.Region()
        else:
            regions[side] = pya.Region(layout.top_cell().begin_shapes_rec(index), store)
    difference = regions["before"] ^ regions["after"]
    area = difference.area() * layouts["after"].dbu ** 2
    differs = not difference.is_empty()
    name = names.get((layer, datatype), "")
    lines.append(f"{layer}\t{datatype}\t{name}\t{regions['before'].count()}\t{regions['after'].count()}\t"
                 f"{area:.4f}\t{'yes' if differs else 'no'}")
    if differs:
        differing.append(f"{name or layer}/{datatype}" if not name else name.split()[0] + f" ({layer}/{datatype})")
    print(f"compare: {layer}/{datatype} {name}: {'differs, ' + format(area, '.4f') + ' um2' if differs else 'same'}")

if "report" in globals():
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"compare: wrote {report}")
print(f"compare: {len(differing)} of {len(keys)} layers differ: {', '.join(differing) or 'none'}")
