include = "signoff/implied_pricer.limits.toml"
name = "implied_pricer-eco"
design = "eco/design.json"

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
reason = "reserved bits of a definition register, which read as zero; ID and STATUS are read only"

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
# Release 1.0's routed and filled database, from which the ECO starts
[frozen]
start = "build/layout/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the new flops, each a new sink of its clock tree
    "g_bank[0].u_bank.update_dropped$_SDFF_PP0_", "g_bank[1].u_bank.update_dropped$_SDFF_PP0_",
    "g_bank[2].u_bank.update_dropped$_SDFF_PP0_", "g_bank[3].u_bank.update_dropped$_SDFF_PP0_",
    "g_bank[4].u_bank.update_dropped$_SDFF_PP0_", "g_bank[5].u_bank.update_dropped$_SDFF_PP0_",
    "g_bank[6].u_bank.update_dropped$_SDFF_PP0_", "g_bank[7].u_bank.update_dropped$_SDFF_PP0_",
    "g_bank[8].u_bank.update_dropped$_SDFF_PP0_", "g_bank[9].u_bank.update_dropped$_SDFF_PP0_",
    "u_ahb_regs.dropped$_DFF_P_", "u_ahb_regs.status_write_phase$_DFF_P_",
    "u_drop_crossing.notice$_SDFFE_PP0P_", "u_drop_crossing.pending$_SDFFE_PP0P_",
    "u_drop_crossing.seen$_SDFF_PP0_", "u_drop_crossing.u_sync_notice.stage_first$_SDFF_PP0_",
    "u_drop_crossing.u_sync_notice.stage_second$_SDFF_PP0_",
    "u_drop_crossing.u_sync_seen.stage_first$_SDFF_PP0_",
    "u_drop_crossing.u_sync_seen.stage_second$_SDFF_PP0_", "u_ingest.update_dropped$_SDFF_PP0_",
    # the gates of the old ID, STATUS and response logic in ahb_regs, left without loads and removed
    "u_ahb_regs._1500_", "u_ahb_regs._1501_", "u_ahb_regs._1502_", "u_ahb_regs._1503_", "u_ahb_regs._1504_",
    "u_ahb_regs._1505_", "u_ahb_regs._1506_", "u_ahb_regs._1507_", "u_ahb_regs._1508_", "u_ahb_regs._1509_",
    "u_ahb_regs._1510_", "u_ahb_regs._1530_", "u_ahb_regs._1531_", "u_ahb_regs._1532_", "u_ahb_regs._1533_",
    "u_ahb_regs._1534_", "u_ahb_regs._1535_", "u_ahb_regs._1536_", "u_ahb_regs._1537_", "u_ahb_regs._1538_",
    "u_ahb_regs._1539_", "u_ahb_regs._1540_", "u_ahb_regs._1706_", "u_ahb_regs._1724_", "u_ahb_regs._2046_",
    "u_ahb_regs._2047_", "u_ahb_regs._2048_", "u_ahb_regs._2156_", "u_ahb_regs._2157_", "u_ahb_regs._2158_",
    "u_ahb_regs._2159_", "u_ahb_regs._2160_", "u_ahb_regs._2161_", "u_ahb_regs._2162_", "u_ahb_regs._2176_",
    "u_ahb_regs._2179_"
]
reason = "release 1.1 is an ECO on release 1.0's routed database: its 20 new flops join the clock tree at existing leaves, and the 36 gates of ahb_regs that the new cones replace are removed"

# ECO TARGETS
# Derived in the ECO's run record. The patch is the 623 cells that the ECO
# takes from the patched netlist (20 registers and 603 cone cells): cells
# added, hold and repair buffers included, stay within twice that. No
# unchanged cell moves or changes size. The edit touches 1,633 nets, and the
# router may move as many neighbours again.
[[goal]]
figure = "cells_added"
max = 1246

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3266

# PLANTED FAULTS
# Each is planted in the patched copy of the sources, after make has made it
[[fault]]
name = "core_reset_sets_flag"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/core_reset_sets_flag.patch"
fails = "bench:run/test=drops"

[[fault]]
name = "notice_one_stage"
build = "make eco-src && patch -s -p1 -d build/eco/src < tests/cases/faults/eco/notice_one_stage.patch && make eco-synth && openroad -exit -no_init tests/cases/faults/eco/netlist_def.tcl"
fails = "crossings:synchroniser/u_drop_crossing.notice"
