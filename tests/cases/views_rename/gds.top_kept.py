import sys

import klayout.db as db

source, target = sys.argv[1:3]

# The top cell left on the layout's name
layout = db.Layout()
layout.read(source)
layout.top_cell().name = "implied_pricer"
layout.write(target)
