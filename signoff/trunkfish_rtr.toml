include = "signoff/trunkfish_rtr.limits.toml"
design = "design.json"
patience = 3

# -D layout=... and -D synth=... judge a layout built in another folder
[vars]
synth = "build/synth"
layout = "build/layout"

[files]
synth = "$synth/trunkfish_rtr.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# restricted libraries, written by make lib
[[corner]]
name = "SS"
lib = ["build/lib/*_SS_*.lib"]

[[corner]]
name = "TT"
lib = ["build/lib/*_TT_*.lib"]

[[corner]]
name = "FF"
lib = ["build/lib/*_FF_*.lib"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; scan_out is tied low in the RTL"
