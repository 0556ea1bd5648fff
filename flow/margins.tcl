# STAGE MARGINS
# Setup and hold in ps: the largest loss measured from the end of each stage
# to the start of the next, rounded up (run record Stage margin schedule).
# Placement times ideal clocks, so it has no hold margin.
# Release 5.1's L lost 81.0 ps from placement to the tree, over the 73.5 ps
# of release 2.0 that had set this margin to 74 ps
set stage_margin(place,setup) 82
set stage_margin(cts,setup) 22
set stage_margin(global_route,setup) 4
set stage_margin(detail_route,setup) 0

# The tree's hold loss to global route sits in the port budgets and grows
# with this margin (41 ps was not reachable), so it stays at 12 ps
set stage_margin(cts,hold) 12
set stage_margin(global_route,hold) 8
set stage_margin(detail_route,hold) 0

# HEADROOM FOR A METAL ECO
# The routed setup at SS keeps 45 ps for the next metal ECO (specification,
# Goals). With the global route repaired to its 4 ps margin only, detailed
# routing gained 7.9 to 17.9 ps on the global route's estimate in the
# layouts of both cells, and the rectangle's route came out at +41.9 ps. So
# the global-route stage repairs setup to 38 ps: 45 less the smallest gain,
# 37.1 ps, rounded up.
set eco_setup_headroom 45
set groute_setup_repair 38
