include = "signoff/implied_pricer.limits.toml"
name = "implied_pricer-2.1"
design = "eco/design.json"

# Release 2.1: the metal-only ECO on release 2.0's routed database, with the
# patched RTL and bench that make eco-src writes into build/eco/src
[files]
synth = "build/eco/synth/implied_pricer.v"
def = "build/eco/final/9_final.def"
gds = "build/eco/final/9_final.gds"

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

# FROZEN
# Release 2.0's routed and filled design, from which the ECO starts. Only
# connections and the wires of the nets whose pins changed may differ, on
# the signal layers M1 to M7 and the vias V1 to V6: the layers named here
# are those held as they are, the grid's M8 and M9 and the vias to them.
[frozen]
start = "build/layout/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8", "Pad"]
reason = "release 2.1 is a metal-only ECO: nine spare cells of release 2.0 are rewired for STATUS.dropped_again and revision bit 0 moves to the other tie of its pair"

# ECO TARGETS
# Derived in the plan (Release 2.1): no cell is added, removed, resized or
# moved, and only the 21 nets whose pins the edit changes get new wires,
# because the route holds every other net's wires
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 21

# PLANTED FAULTS
# Release 2.0's, planted in rtl/ and tb/ of the copy and carried into the
# patched sources by make eco-src, and the ECO's own
[[fault]]
patch = "tests/cases/faults/dr01_walk_not_cancelled_on_busy_leg.patch"
build = "make eco-src"
fails = "bench:run/test=shifts"

[[fault]]
patch = "tests/cases/faults/dr02_step_without_credit.patch"
build = "make eco-src"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults/dr03_step_waits_for_next_level.patch"
build = "make eco-src"
fails = "bench:run/test=throughput"

[[fault]]
patch = "tests/cases/faults/dr04_new_moves_levels_below.patch"
build = "make eco-src"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/cases/faults/dr06_offer_rounds_down.patch"
build = "make eco-src"
fails = "bench:run/test=prices"

[[fault]]
patch = "tests/cases/faults/dr07_write_waits_for_core.patch"
build = "make eco-src"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/cases/faults/dr09_write_without_wait_state.patch"
build = "make eco-src"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/cases/faults/dr12_updates_not_held.patch"
build = "make eco-src"
fails = "bench:run/test=starvation"

[[fault]]
patch = "tests/cases/faults/dr13_payload_reset_by_fabric.patch"
build = "make eco-src"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/dr14_reset_without_distribution.patch"
build = "make eco-src eco-synth && openroad -exit -no_init tests/cases/faults/eco/netlist_def.tcl"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/cases/faults/dr15_walk_during_clear.patch"
build = "make eco-src"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/dr16_done_update_not_counted.patch"
build = "make eco-src"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/cases/faults/dr17_core_reset_unseen.patch"
build = "make eco-src"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/dr18_hold_kept_after_walk.patch"
build = "make eco-src"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/sync_2ff_one_stage.patch"
build = "make eco-src eco-synth && openroad -exit -no_init tests/cases/faults/eco/netlist_def.tcl"
fails = "crossings:synchroniser/u_def_crossing.request"

[[fault]]
patch = "tests/cases/faults/drop_core_reset_sets_flag.patch"
build = "make eco-src"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/drop_notice_one_stage.patch"
build = "make eco-src eco-synth && openroad -exit -no_init tests/cases/faults/eco/netlist_def.tcl"
fails = "crossings:synchroniser/u_drop_crossing.notice"

# Release 2.1's change, each planted in the patched copy of the sources after
# make has made it
[[fault]]
name = "second_flag_set_at_clear_of_bit_3"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/second_flag_set_at_clear_of_bit_3.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "second_flag_cleared_with_bit_3"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/second_flag_cleared_with_bit_3.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "second_flag_clear_wins"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/second_flag_clear_wins.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "second_flag_set_by_first_notice"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/second_flag_set_by_first_notice.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "second_flag_kept_by_fabric_reset"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/second_flag_kept_by_fabric_reset.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "second_flag_read_late"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/second_flag_read_late.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "status_bit_5_set"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/status_bit_5_set.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "drop_notice_twice"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/drop_notice_twice.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "rtl_revision_not_turned"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/rtl_revision_not_turned.patch"
fails = "bench:run/test=ahb"

[[fault]]
name = "bench_second_flag_never_required"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/bench_second_flag_never_required.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "bench_one_cycle_drops_untimed"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/bench_one_cycle_drops_untimed.patch"
fails = "bench:run/test=drops"

# The metal edit: a spare flop left on its tie and a revision bit not
# turned, each rebuilt from release 2.0's database in the copy
[[fault]]
patch = "tests/cases/faults/eco/spare_flop_left_on_tie.patch"
build = "sh tests/cases/faults/eco/metal_rebuild.sh"
needs = ["build/layout/9_final.odb", "build/layout/9_final.def", "build/layout/scan_chains_cts.txt"]
fails = "equiv"

[[fault]]
patch = "tests/cases/faults/eco/revision_not_turned.patch"
build = "sh tests/cases/faults/eco/metal_rebuild.sh"
needs = ["build/layout/9_final.odb", "build/layout/9_final.def", "build/layout/scan_chains_cts.txt"]
fails = "equiv"
