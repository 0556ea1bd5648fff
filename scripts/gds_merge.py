import re
import sys

import klayout.db as db

lyt, tech_tcl, def_file, gds_out = sys.argv[1:5]

# File lists of the technology set-up, as plain Tcl set lines
settings = {}
for line in open(tech_tcl):
    match = re.match(r"set (\w+) \{?([^{}]*)\}?$", line.strip())
    if match:
        settings[match.group(1)] = match.group(2).split()
lef_files = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
gds_files = settings["gds_files"]

# DEF READ
# The kit's layer map and reader settings, with our own LEF paths
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the kit draws takes its drawn layout in place of the LEF
# view; the SRAM has no drawn layout and keeps its LEF view
drawn = set()
for gds in gds_files:
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        if not layout.has_cell(cell.name) or cell.name == top.name:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)

missing = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()} - drawn)
missing = [name for name in missing if not name.startswith("VIA_")]
print("gds_merge: %d cells drawn, without a drawn layout: %s" % (len(drawn), " ".join(missing)))
layout.write(gds_out)
