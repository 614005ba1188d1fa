import argparse
import sys

import klayout.db as db

drawing = {"Activ": (1, 0), "GatPoly": (5, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0),
           "TopMetal1": (126, 0), "TopMetal2": (134, 0)}

parser = argparse.ArgumentParser(description="Copy a GDS file with a 2 um square added on each given layer.")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--top", default="fpr_engine")
parser.add_argument("--layers", nargs="+", choices=sorted(drawing), default=["TopMetal1", "Activ", "Metal3"])
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no cell {arguments.top} in {arguments.source}")

# The squares go in a row along the bottom edge, below the first standard
# cell row. One that touches a shape already there could vanish in the XOR,
# so the copy is refused then.
for position, name in enumerate(arguments.layers):
    box = db.DBox(2.0 + 4.0 * position, 2.0, 4.0 + 4.0 * position, 4.0)
    index = layout.layer(*drawing[name])
    if not top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)).at_end():
        sys.exit(f"{name} already has shapes at {box}")
    top.shapes(index).insert(box)
    print(f"{name} {drawing[name][0]}/{drawing[name][1]}: square at {box}")

layout.write(arguments.output)
