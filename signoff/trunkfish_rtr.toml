include = ["signoff/trunkfish_rtr.limits.toml", "signoff/trunkfish_rtr.bumps.toml"]
design = "design.json"
patience = 6

# -D layout=... and -D synth=... judge a layout built in another folder
[vars]
synth = "build/synth"
layout = "build/layout"
views = "build/views"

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

# register ring handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config.access_acknowledge", "u_config.core_reset_flag", "u_ring_node.access_request", "u_ring_node.u_flag_sync.stage2_q"]
reason = "the ring node's request and the core's acknowledge, and the core reset flag and its acknowledge, are four-phase levels, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.access_read_data", "u_config.access_status"]
to = ["u_ring_node.word_data", "u_ring_node.word_status"]
reason = "read data and status are written before the acknowledge rises and held while it is up; the node takes them when its synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data"]
reason = "address, write flag and data are loaded before the request rises and held while it is up; the core uses them when its synchronized request rises"

# the bump sources are generated into signoff/trunkfish_rtr.bumps.toml
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# views that make views writes afresh
[[rebuilt]]
committed = "flow/pin_order.txt"
built = "$views/pin_order.txt"

[[rebuilt]]
committed = "signoff/trunkfish_rtr.bumps.toml"
built = "$views/trunkfish_rtr.bumps.toml"
