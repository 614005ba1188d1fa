import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

gds_file = sys.argv[1]
layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
chip_layers = ("TopMetal2", "TopVia2")

try:
    # every purpose of the chip's layers, from the kit's layer properties
    numbers = {}
    for entry in ElementTree.parse(layer_file).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if name.split(".")[0] in chip_layers and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            numbers[(int(layer), int(datatype))] = name
    if not any(name.startswith("TopMetal2.") for name in numbers.values()):
        raise RuntimeError(f"no TopMetal2 layer in {layer_file}")

    layout = db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{len(tops)} top cells in {gds_file}")
    top = tops[0]
except Exception as error:
    print(f"FAIL top_metal_gds: cannot complete: {error}")
    sys.exit(1)

# the grid and the supply pins are on TopMetal1, so a GDS without them is
# not the block's
grid_shapes = 0
grid_layer = layout.find_layer(126, 0)
if grid_layer is not None:
    shapes = top.begin_shapes_rec(grid_layer)
    while not shapes.at_end():
        grid_shapes += 1
        shapes.next()
print(f"INFO TopMetal1 (126/0): {grid_shapes} shapes")
if grid_shapes == 0:
    print(f"FAIL top_metal_gds: cannot complete: no TopMetal1 grid in {gds_file}")
    sys.exit(1)

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = numbers.get((info.layer, info.datatype))
    if name is None:
        continue
    shapes = top.begin_shapes_rec(index)
    count = 0
    first = None
    while not shapes.at_end():
        if first is None:
            first = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
        count += 1
        shapes.next()
    if count:
        print(f"INFO {name} ({info.layer}/{info.datatype}): {count} shapes, first at {first}")
        found += count

status = "PASS" if found == 0 else "FAIL"
print(f"{status} top_metal_gds: {found} shapes on TopMetal2 or TopVia2 (layers 133 and 134, {len(numbers)} purposes)"
      f" in {os.path.basename(gds_file)}, cell {top.name}")
sys.exit(0 if found == 0 else 1)
