import re
import sys

import klayout.db as db

before, after, output, tech_tcl = sys.argv[1:5]

# Placement site width from the kit's standard-cell LEF
site_width = None
for line in open(tech_tcl):
    match = re.match(r"set cell_lefs \{?([^{}]*)\}?$", line.strip())
    if match:
        for lef in match.group(1).split():
            size = re.search(r"^SITE \S+.*?SIZE ([\d.]+) BY", open(lef).read(), re.M | re.S)
            if size:
                site_width = float(size.group(1))
                break
if site_width is None:
    sys.exit("standard_cell_moved: no SITE in the cell LEFs of %s" % tech_tcl)

layout = db.Layout()
layout.read(after)
top = layout.top_cell()

# The logic cell with the first instance name
chosen = None
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(("VIA_", "FILLER", "TAPCELL")) or cell.is_empty():
        continue
    name = dict(layout.properties(instance.prop_id)).get(1, "") if instance.prop_id else ""
    if chosen is None or name < chosen[0]:
        chosen = (name, instance)
if chosen is None:
    sys.exit("standard_cell_moved: no standard cell in %s" % after)

name, instance = chosen
step = round(site_width / layout.dbu)
instance.trans = db.Trans(db.Vector(step, 0)) * instance.trans
layout.write(output)
print("standard_cell_moved: %s of %s moved east by %g um" % (name, instance.cell.name, site_width))
