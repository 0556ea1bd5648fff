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
