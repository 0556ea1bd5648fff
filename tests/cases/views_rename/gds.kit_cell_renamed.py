import sys

import klayout.db as db

source, target = sys.argv[1:3]

# A kit cell under the top renamed along with the top cell
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
child = layout.cell(next(iter(top.each_child_cell())))
print("case: cell %s renamed %s_moved" % (child.name, child.name))
child.name = child.name + "_moved"
layout.write(target)
