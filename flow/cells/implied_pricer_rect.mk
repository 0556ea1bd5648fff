# The rectangular derivative, built in a folder of its own
BUILD = build/rect
SIGNOFF_CONFIG = signoff/implied_pricer_rect.toml
RTL_DEFINES = IMPLIED_PRICER_RECT
LAYOUT_SETTINGS = flow/cells/implied_pricer_rect.tcl
VIEWS_CELL = implied_pricer_rect
# The views name the cell implied_pricer_rect: the renaming is checked
CELL_CHECKS = views-rename-check views-rename-cases
