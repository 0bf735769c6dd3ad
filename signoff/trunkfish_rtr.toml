include = "signoff/trunkfish_rtr.limits.toml"
design = "design.json"
patience = 6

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

# written by scripts/bump_sources.py from the routed DEF
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 27.16, 12.0], ["M9", 21.16, 12.0], ["M9", 15.16, 12.0], ["M9", 27.16, 16.0], ["M9", 21.16, 16.0], ["M9", 15.16, 16.0], ["M9", 27.16, 20.0], ["M9", 21.16, 20.0], ["M9", 15.16, 20.0], ["M9", 27.16, 24.0], ["M9", 21.16, 24.0], ["M9", 15.16, 24.0], ["M9", 27.16, 28.0], ["M9", 21.16, 28.0], ["M9", 15.16, 28.0], ["M9", 27.16, 92.0], ["M9", 21.16, 92.0], ["M9", 15.16, 92.0], ["M9", 27.16, 96.0], ["M9", 21.16, 96.0], ["M9", 15.16, 96.0], ["M9", 27.16, 100.0], ["M9", 21.16, 100.0], ["M9", 15.16, 100.0], ["M9", 27.16, 104.0], ["M9", 21.16, 104.0], ["M9", 15.16, 104.0], ["M9", 27.16, 108.0], ["M9", 21.16, 108.0], ["M9", 15.16, 108.0], ["M9", 27.16, 172.0], ["M9", 21.16, 172.0], ["M9", 15.16, 172.0], ["M9", 27.16, 176.0], ["M9", 21.16, 176.0], ["M9", 15.16, 176.0], ["M9", 27.16, 180.0], ["M9", 21.16, 180.0], ["M9", 15.16, 180.0], ["M9", 27.16, 184.0], ["M9", 21.16, 184.0], ["M9", 15.16, 184.0], ["M9", 27.16, 188.0], ["M9", 21.16, 188.0], ["M9", 15.16, 188.0], ["M9", 27.16, 252.0], ["M9", 21.16, 252.0], ["M9", 15.16, 252.0], ["M9", 27.16, 256.0], ["M9", 21.16, 256.0], ["M9", 15.16, 256.0], ["M9", 27.16, 260.0], ["M9", 21.16, 260.0], ["M9", 15.16, 260.0], ["M9", 63.16, 52.0], ["M9", 57.16, 52.0], ["M9", 63.16, 56.0], ["M9", 57.16, 56.0], ["M9", 63.16, 60.0], ["M9", 57.16, 60.0], ["M9", 63.16, 64.0], ["M9", 57.16, 64.0], ["M9", 63.16, 68.0], ["M9", 57.16, 68.0], ["M9", 63.16, 132.0], ["M9", 57.16, 132.0], ["M9", 63.16, 136.0], ["M9", 57.16, 136.0], ["M9", 63.16, 140.0], ["M9", 57.16, 140.0], ["M9", 63.16, 144.0], ["M9", 57.16, 144.0], ["M9", 63.16, 148.0], ["M9", 57.16, 148.0], ["M9", 63.16, 212.0], ["M9", 57.16, 212.0], ["M9", 63.16, 216.0], ["M9", 57.16, 216.0], ["M9", 63.16, 220.0], ["M9", 57.16, 220.0], ["M9", 63.16, 224.0], ["M9", 57.16, 224.0], ["M9", 63.16, 228.0], ["M9", 57.16, 228.0], ["M9", 105.16, 12.0], ["M9", 99.16, 12.0], ["M9", 93.16, 12.0], ["M9", 105.16, 16.0], ["M9", 99.16, 16.0], ["M9", 93.16, 16.0], ["M9", 105.16, 20.0], ["M9", 99.16, 20.0], ["M9", 93.16, 20.0], ["M9", 105.16, 24.0], ["M9", 99.16, 24.0], ["M9", 93.16, 24.0], ["M9", 105.16, 28.0], ["M9", 99.16, 28.0], ["M9", 93.16, 28.0], ["M9", 105.16, 92.0], ["M9", 99.16, 92.0], ["M9", 93.16, 92.0], ["M9", 105.16, 96.0], ["M9", 99.16, 96.0], ["M9", 93.16, 96.0], ["M9", 105.16, 100.0], ["M9", 99.16, 100.0], ["M9", 93.16, 100.0], ["M9", 105.16, 104.0], ["M9", 99.16, 104.0], ["M9", 93.16, 104.0], ["M9", 105.16, 108.0], ["M9", 99.16, 108.0], ["M9", 93.16, 108.0], ["M9", 105.16, 172.0], ["M9", 99.16, 172.0], ["M9", 93.16, 172.0], ["M9", 105.16, 176.0], ["M9", 99.16, 176.0], ["M9", 93.16, 176.0], ["M9", 105.16, 180.0], ["M9", 99.16, 180.0], ["M9", 93.16, 180.0], ["M9", 105.16, 184.0], ["M9", 99.16, 184.0], ["M9", 93.16, 184.0], ["M9", 105.16, 188.0], ["M9", 99.16, 188.0], ["M9", 93.16, 188.0], ["M9", 105.16, 252.0], ["M9", 99.16, 252.0], ["M9", 93.16, 252.0], ["M9", 105.16, 256.0], ["M9", 99.16, 256.0], ["M9", 93.16, 256.0], ["M9", 105.16, 260.0], ["M9", 99.16, 260.0], ["M9", 93.16, 260.0]]
sources.VSS = [["M9", 24.16, 52.0], ["M9", 18.16, 52.0], ["M9", 12.16, 52.0], ["M9", 24.16, 56.0], ["M9", 18.16, 56.0], ["M9", 12.16, 56.0], ["M9", 24.16, 60.0], ["M9", 18.16, 60.0], ["M9", 12.16, 60.0], ["M9", 24.16, 64.0], ["M9", 18.16, 64.0], ["M9", 12.16, 64.0], ["M9", 24.16, 68.0], ["M9", 18.16, 68.0], ["M9", 12.16, 68.0], ["M9", 24.16, 132.0], ["M9", 18.16, 132.0], ["M9", 12.16, 132.0], ["M9", 24.16, 136.0], ["M9", 18.16, 136.0], ["M9", 12.16, 136.0], ["M9", 24.16, 140.0], ["M9", 18.16, 140.0], ["M9", 12.16, 140.0], ["M9", 24.16, 144.0], ["M9", 18.16, 144.0], ["M9", 12.16, 144.0], ["M9", 24.16, 148.0], ["M9", 18.16, 148.0], ["M9", 12.16, 148.0], ["M9", 24.16, 212.0], ["M9", 18.16, 212.0], ["M9", 12.16, 212.0], ["M9", 24.16, 216.0], ["M9", 18.16, 216.0], ["M9", 12.16, 216.0], ["M9", 24.16, 220.0], ["M9", 18.16, 220.0], ["M9", 12.16, 220.0], ["M9", 24.16, 224.0], ["M9", 18.16, 224.0], ["M9", 12.16, 224.0], ["M9", 24.16, 228.0], ["M9", 18.16, 228.0], ["M9", 12.16, 228.0], ["M9", 66.16, 12.0], ["M9", 60.16, 12.0], ["M9", 54.16, 12.0], ["M9", 66.16, 16.0], ["M9", 60.16, 16.0], ["M9", 54.16, 16.0], ["M9", 66.16, 20.0], ["M9", 60.16, 20.0], ["M9", 54.16, 20.0], ["M9", 66.16, 24.0], ["M9", 60.16, 24.0], ["M9", 54.16, 24.0], ["M9", 66.16, 28.0], ["M9", 60.16, 28.0], ["M9", 54.16, 28.0], ["M9", 66.16, 92.0], ["M9", 60.16, 92.0], ["M9", 54.16, 92.0], ["M9", 66.16, 96.0], ["M9", 60.16, 96.0], ["M9", 54.16, 96.0], ["M9", 66.16, 100.0], ["M9", 60.16, 100.0], ["M9", 54.16, 100.0], ["M9", 66.16, 104.0], ["M9", 60.16, 104.0], ["M9", 54.16, 104.0], ["M9", 66.16, 108.0], ["M9", 60.16, 108.0], ["M9", 54.16, 108.0], ["M9", 66.16, 172.0], ["M9", 60.16, 172.0], ["M9", 54.16, 172.0], ["M9", 66.16, 176.0], ["M9", 60.16, 176.0], ["M9", 54.16, 176.0], ["M9", 66.16, 180.0], ["M9", 60.16, 180.0], ["M9", 54.16, 180.0], ["M9", 66.16, 184.0], ["M9", 60.16, 184.0], ["M9", 54.16, 184.0], ["M9", 66.16, 188.0], ["M9", 60.16, 188.0], ["M9", 54.16, 188.0], ["M9", 66.16, 252.0], ["M9", 60.16, 252.0], ["M9", 54.16, 252.0], ["M9", 66.16, 256.0], ["M9", 60.16, 256.0], ["M9", 54.16, 256.0], ["M9", 66.16, 260.0], ["M9", 60.16, 260.0], ["M9", 54.16, 260.0], ["M9", 102.16, 52.0], ["M9", 96.16, 52.0], ["M9", 102.16, 56.0], ["M9", 96.16, 56.0], ["M9", 102.16, 60.0], ["M9", 96.16, 60.0], ["M9", 102.16, 64.0], ["M9", 96.16, 64.0], ["M9", 102.16, 68.0], ["M9", 96.16, 68.0], ["M9", 102.16, 132.0], ["M9", 96.16, 132.0], ["M9", 102.16, 136.0], ["M9", 96.16, 136.0], ["M9", 102.16, 140.0], ["M9", 96.16, 140.0], ["M9", 102.16, 144.0], ["M9", 96.16, 144.0], ["M9", 102.16, 148.0], ["M9", 96.16, 148.0], ["M9", 102.16, 212.0], ["M9", 96.16, 212.0], ["M9", 102.16, 216.0], ["M9", 96.16, 216.0], ["M9", 102.16, 220.0], ["M9", 96.16, 220.0], ["M9", 102.16, 224.0], ["M9", 96.16, 224.0], ["M9", 102.16, 228.0], ["M9", 96.16, 228.0]]
