import sys

import klayout.db as db

source, target = sys.argv[1:3]

# The top cell's first instance one placement site (54 nm) to the east
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
instance = next(iter(top.each_inst()))
instance.transform(db.Trans(db.Vector(54, 0)))
layout.write(target)
