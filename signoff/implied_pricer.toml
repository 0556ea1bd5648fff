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
reason = "reserved bits of a definition register, which read as zero; ID and STATUS are read only"
