import sys

import klayout.db as db
import klayout.lay as lay

# ARGUMENTS
# Two layout pictures of scripts/layout_picture.tcl, which draws every cell
# at 0.25 um a pixel, so they stand side by side at one scale
if len(sys.argv) != 4:
    sys.exit("usage: cell_pair_picture.py LEFT.png RIGHT.png OUT.png")
left_png, right_png, out_png = sys.argv[1:]

# PICTURES
left = lay.Image(left_png)
right = lay.Image(right_png)
if min(left.width(), left.height(), right.width(), right.height()) == 0:
    sys.exit("cell_pair_picture: a picture could not be read")
gap = 0.03 * left.width()
height = max(left.height(), right.height())
left.trans = db.DCplxTrans(1.0, 0, False, db.DVector(0, 0))
right.trans = db.DCplxTrans(1.0, 0, False, db.DVector(left.width() + gap, 0))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
layout = db.Layout()
top = layout.create_cell("pair")
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.insert_image(left)
view.insert_image(right)
width = left.width() + gap + right.width()
view.zoom_box(db.DBox(0, 0, width, height))
view.save_image(out_png, int(width * 0.4), int(height * 0.4))
print(f"cell_pair_picture: {out_png}, {int(width * 0.4)} x {int(height * 0.4)} pixels")
