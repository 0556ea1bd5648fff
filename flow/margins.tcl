# STAGE MARGINS
# Setup and hold in ps: the largest loss measured from the end of each stage
# to the start of the next, rounded up (run record Stage margin schedule).
# Placement times ideal clocks, so it has no hold margin.
# Release 2.0's deeper tree (60 um between buffers) lost 73.5 ps from
# placement to the tree, over the 59 ps of release 1.0's runs
set stage_margin(place,setup) 74
set stage_margin(cts,setup) 22
set stage_margin(global_route,setup) 4
set stage_margin(detail_route,setup) 0

# The tree's hold loss to global route sits in the port budgets and grows
# with this margin (41 ps was not reachable), so it stays at 12 ps
set stage_margin(cts,hold) 12
set stage_margin(global_route,hold) 8
set stage_margin(detail_route,hold) 0
