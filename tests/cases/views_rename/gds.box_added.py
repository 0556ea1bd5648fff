import sys

import klayout.db as db

source, target = sys.argv[1:3]

# One M2 box more in the top cell, in its south-west corner
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
layer = layout.layer(db.LayerInfo(19, 0))
top.shapes(layer).insert(db.Box(0, 0, 72, 72))
layout.write(target)
