import sys

import klayout.db as db

# one 20 um square of TopMetal2 (134/0) near the block's origin
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
box = db.DBox(10.0, 10.0, 30.0, 30.0)
top.shapes(layout.layer(134, 0)).insert(box)
layout.write(sys.argv[2])
