import sys

import klayout.db as db

old_name, new_name, source, target = sys.argv[1:5]

# TOP CELL
# The layout's one top cell takes the hand-off name; every other cell, the
# kit's cells and the SRAM's, keeps its own
layout = db.Layout()
layout.read(source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [old_name]:
    sys.exit("views_rename_gds: top cells %s in %s, only %s expected" % (tops, source, old_name))
if layout.has_cell(new_name):
    sys.exit("views_rename_gds: %s already holds a cell %s" % (source, new_name))
layout.top_cell().name = new_name

# Time stamps left out, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print("views_rename_gds: top cell %s renamed %s, %d cells, written to %s" % (old_name, new_name, layout.cells(), target))
