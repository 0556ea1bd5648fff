import os
import sys

import klayout.db as db

old_name, new_name, built, renamed = sys.argv[1:5]
failures = []


def fail(message):
    failures.append(message)
    print("FAIL %s" % message)


# TOP CELLS
# The view as built holds the layout's name, the renamed one the hand-off
# name, each as the one top cell, and no cell of the other name
layouts = {}
for path in (built, renamed):
    if not os.path.isfile(path):
        fail("%s: no such file" % path)
        continue
    layout = db.Layout()
    layout.read(path)
    layouts[path] = layout
if len(layouts) == 2:
    a = layouts[built]
    b = layouts[renamed]
    for layout, path, own, other in ((a, built, old_name, new_name), (b, renamed, new_name, old_name)):
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [own]:
            fail("%s: top cells %s, only %s expected" % (os.path.basename(path), " ".join(tops), own))
        if layout.has_cell(other):
            fail("%s: holds a cell %s" % (os.path.basename(path), other))

if len(layouts) == 2 and not failures:
    # LAYOUT COMPARISON
    # The renamed top cell takes the layout's name back in memory; then
    # every cell, layer, shape, text and instance must be the same
    b.top_cell().name = old_name
    diff = db.LayoutDiff()
    state = {"cell": "", "layer": "", "count": 0}

    def record(kind):
        def handler(*_):
            state["count"] += 1
            if state["count"] <= 10:
                where = "cell %s" % state["cell"] if state["cell"] else "layout"
                if state["layer"]:
                    where += ", layer %s" % state["layer"]
                fail("%s differs in more than the cell name: %s (%s)" % (os.path.basename(renamed), kind, where))
        return handler

    # KLayout reports an error inside a handler as a warning and goes on, so
    # each handler is kept to plain reads of its arguments
    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a if cell_a is not None else cell_b).name
        state["layer"] = ""

    def begin_layer(layer, index_a, index_b):
        state["layer"] = str(layer)

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_dbu_differs = record("database unit")
    diff.on_cell_name_differs = record("cell name")
    diff.on_cell_in_a_only = record("cell only in the view as built")
    diff.on_cell_in_b_only = record("cell only in the renamed view")
    diff.on_layer_in_a_only = record("layer only in the view as built")
    diff.on_layer_in_b_only = record("layer only in the renamed view")
    diff.on_layer_name_differs = record("layer name")
    diff.on_bbox_differs = record("bounding box")
    diff.on_instance_in_a_only = record("instance only in the view as built")
    diff.on_instance_in_b_only = record("instance only in the renamed view")
    for shape in ("polygon", "path", "box", "edge", "text"):
        setattr(diff, "on_%s_in_a_only" % shape, record("%s only in the view as built" % shape))
        setattr(diff, "on_%s_in_b_only" % shape, record("%s only in the renamed view" % shape))
    same = diff.compare(a, b, db.LayoutDiff.Verbose)
    if not same and state["count"] == 0:
        fail("%s differs from the view as built in more than the cell name" % os.path.basename(renamed))
    if state["count"] > 10:
        print("FAIL %s: %d differences in all" % (os.path.basename(renamed), state["count"]))
    if same:
        print("views_rename_check: %s: %d cells, the same layout as %s but for the top cell's name %s" %
              (os.path.basename(renamed), b.cells(), os.path.basename(built), new_name))

if failures:
    print("views_rename_check: FAIL (%s)" % os.path.basename(renamed))
    sys.exit(1)
