include = "signoff/implied_pricer.limits.toml"
design = "design.json"

[files]
synth = "build/synth/implied_pricer.v"
def = "build/layout/9_final.def"
gds = "build/layout/9_final.gds"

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
# Release 4.0, the 1 GHz grade, against release 3.0's recording run (make signoff SIGNOFF_FLAGS=--record
# at 963db7a) on the same locked workload. The core clock signs off at 1.000 ns at most, read from the
# figure period_clk_core_ns. Standard-cell power is power_mw less macro_power_mw: release 3.0 had 9.700 mW
# at 805.66 MHz, and 110% of that energy per core cycle at 1.000 GHz is 9.700 x 1.2412 x 1.10 = 13.244 mW.
# Standard-cell area is cell_area_um2, which holds no SRAM: 105% of release 3.0's 13892.2 um2 is 14586.8,
# under release 2.1's 14761.1.
[[goal]]
figure = "period_clk_core_ns"
max = 1.0

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.244

[[goal]]
figure = "standard_cell_area_um2"
value = "cell_area_um2"
max = 14586.8

# PLANTED FAULTS
# One for each review finding that a bench covers, and a synchronizer cut short for the crossing check
[[fault]]
patch = "tests/cases/faults/dr01_walk_not_cancelled_on_busy_leg.patch"
fails = "bench:run/test=shifts"

[[fault]]
patch = "tests/cases/faults/dr02_step_without_credit.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults/dr03_step_waits_for_next_level.patch"
fails = "bench:run/test=throughput"

[[fault]]
patch = "tests/cases/faults/dr04_new_moves_levels_below.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/cases/faults/dr06_offer_rounds_down.patch"
fails = "bench:run/test=prices"

[[fault]]
patch = "tests/cases/faults/dr07_write_waits_for_core.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/cases/faults/dr09_write_without_wait_state.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/cases/faults/dr12_updates_not_held.patch"
fails = "bench:run/test=starvation"

[[fault]]
patch = "tests/cases/faults/dr13_payload_reset_by_fabric.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/dr14_reset_without_distribution.patch"
build = "make synth && openroad -exit -no_init tests/cases/faults/netlist_def.tcl"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/cases/faults/dr15_walk_during_clear.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/dr16_done_update_not_counted.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/cases/faults/dr17_core_reset_unseen.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/dr18_hold_kept_after_walk.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/sync_2ff_one_stage.patch"
build = "make synth && openroad -exit -no_init tests/cases/faults/netlist_def.tcl"
fails = "crossings:synchroniser/u_def_crossing.request"

[[fault]]
patch = "tests/cases/faults/drop_core_reset_sets_flag.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/drop_notice_one_stage.patch"
build = "make synth && openroad -exit -no_init tests/cases/faults/netlist_def.tcl"
fails = "crossings:synchroniser/u_drop_crossing.notice"

# The second drop flag, the drop notice and the ID value, and two faults in the
# bench itself that its checks on its own coverage and model catch
[[fault]]
patch = "tests/cases/faults/second_flag_set_at_clear_of_bit_3.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/second_flag_cleared_with_bit_3.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/second_flag_clear_wins.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/second_flag_set_by_first_notice.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/second_flag_kept_by_fabric_reset.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/second_flag_read_late.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/status_bit_5_set.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/drop_notice_twice.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/revision_left_at_2_1.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/cases/faults/bench_second_flag_never_required.patch"
fails = "bench:run/test=drops"

[[fault]]
patch = "tests/cases/faults/bench_one_cycle_drops_untimed.patch"
fails = "bench:run/test=drops"
