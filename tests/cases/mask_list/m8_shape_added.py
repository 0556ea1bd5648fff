import sys

import klayout.db as db

before, after, output = sys.argv[1:4]

layout = db.Layout()
layout.read(after)
top = layout.top_cell()

# A 1 um square on M8 near the south-west corner of the die
box = db.DBox(20.0, 20.0, 21.0, 21.0)
top.shapes(layout.layer(80, 0)).insert(box)
layout.write(output)
print("m8_shape_added: M8 square at %s" % box)
