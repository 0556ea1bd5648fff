# The L block
BUILD = build
SIGNOFF_CONFIG = signoff/implied_pricer.toml
RTL_DEFINES =
LAYOUT_SETTINGS = flow/cells/implied_pricer.tcl
VIEWS_CELL = implied_pricer
CELL_CHECKS =
