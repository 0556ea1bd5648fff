include = "signoff/implied_pricer_rect.limits.toml"
design = "designs/implied_pricer_rect.json"

[files]
synth = "build/rect/synth/implied_pricer.v"
def = "build/rect/layout/9_final.def"
gds = "build/rect/layout/9_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/implied_pricer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/implied_pricer_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and every burst as single word accesses, and grants every protection level"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]",
         "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]",
         "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[15]", "ahb_hwdata[14]", "ahb_hwdata[13]",
         "ahb_hwdata[7]", "ahb_hwdata[6]"]
reason = "reserved bits of a definition register, which read as zero, that a STATUS write does not use either (it takes bits 3 and 4 alone); ID is read only"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_def_crossing.request", "u_def_crossing.acknowledge", "u_core_reset.drive_second"]
reason = "levels of the four-phase definition handshake, and the core reset as the fabric side sees it, each into a two-flop synchronizer (sync_2ff)"

[[crossing]]
scheme = "synchroniser"
from = ["u_drop_crossing.notice", "u_drop_crossing.seen"]
reason = "levels of the four-phase drop notice, the core's notice into the fabric and the fabric's seen back to the core, each into a two-flop synchronizer (sync_2ff)"

[[crossing]]
scheme = "qualified"
from = ["u_def_crossing.payload"]
to = ["u_def_crossing.capture"]
reason = "the payload is loaded with the request's rise and held until the acknowledge returns; capture loads only on the synchronized request (u_sync_request) while the acknowledge is low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.sync_first", "u_core_reset.sync_second"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.drive_first"]
modes = ["func"]
reason = "the pin reaches the first distribution flop only through the scan-mode select, which func holds at the synchronizer's output"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.sync_first", "u_fabric_reset.sync_second"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.drive_first"]
modes = ["func"]
reason = "the pin reaches the first distribution flop only through the scan-mode select, which func holds at the synchronizer's output"

# GOALS
# Release 4.0's targets on the rectangle, against the L's recording run (make signoff
# SIGNOFF_FLAGS=--record at 136ebf7) on the same locked workload. Standard-cell power is
# power_mw less macro_power_mw, at most 105% of the L's 11.647 mW; standard-cell area is
# cell_area_um2, at most 105% of the L's 14290.6 um2.
[[goal]]
figure = "period_clk_core_ns"
max = 1.0

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.229

[[goal]]
figure = "standard_cell_area_um2"
value = "cell_area_um2"
max = 15005.1

# PLANTED FAULTS
# What the derivative's own build could let through: its ID, its outline, its pin
# sides and its renamed views. The last three damage the abstract and run the
# project's own checks on it: the LEF check and the rename check. No check of
# the sign-off command itself judges the die's area, which is a goal.
[[fault]]
patch = "tests/cases/faults/rect_base_release_left_at_4.patch"
fails = "bench:run/test=ahb"

[[fault]]
name = "rect_outline_grown"
build = "tclsh tests/cases/faults/rect_outline_grown.tcl"
command = "TECH_DIR=build/rect/tech LAYOUT_DIR=build/rect/layout VIEWS_DIR=build/rect/views VIEWS_CELL=implied_pricer_rect VIEWS_LIMITS=signoff/implied_pricer_rect.limits.toml LAYOUT_SETTINGS=flow/cells/implied_pricer_rect.tcl openroad -no_init -exit flow/views_check_lef.tcl"
says = "of the abstract is over the limit of 34590.8 um2"
needs = ["build/rect/layout/9_final.def", "build/rect/views/implied_pricer_rect.v"]

[[fault]]
name = "rect_upd_pin_on_north_edge"
build = "tclsh tests/cases/faults/rect_upd_pin_on_north_edge.tcl"
command = "TECH_DIR=build/rect/tech LAYOUT_DIR=build/rect/layout VIEWS_DIR=build/rect/views VIEWS_CELL=implied_pricer_rect VIEWS_LIMITS=signoff/implied_pricer_rect.limits.toml LAYOUT_SETTINGS=flow/cells/implied_pricer_rect.tcl openroad -no_init -exit flow/views_check_lef.tcl"
says = "FAIL pin upd_valid lies off the east edge"
needs = ["build/rect/layout/9_final.def", "build/rect/views/implied_pricer_rect.v"]

[[fault]]
name = "rect_lef_foreign_not_renamed"
build = "tclsh tests/cases/faults/rect_lef_foreign_not_renamed.tcl"
command = "tclsh flow/views_rename_check.tcl implied_pricer implied_pricer_rect build/rect/views/as_built/implied_pricer.lef build/rect/views/implied_pricer_rect.lef"
says = "keeps the name implied_pricer"
