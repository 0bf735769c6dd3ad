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
# the testbench copy with its runs added since 1.2 (make bench-src)
model = ["build/bench_src/tb/models/fakeregfile_64x64.sv"]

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
reason = "the core loads read data and status at the edge at which it raises the acknowledge and holds them while it is up; the node reads them only after its two-stage synchronizer has taken the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_write_data"]
reason = "the node loads address, write flag and data at the edge at which it raises the request and holds them while it is up; the core reads them only after its two-stage synchronizer has taken the request"

# the bump sources are generated into signoff/trunkfish_rtr.bumps.toml
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# bound on the wait of a head whose credit is present one cycle in four (trunkfish_rtr
# interface, section Age guard: 15 N - 5 cycles with N = 4)
[[goal]]
figure = "bench_aged_wait_cycles"
max = 55

# views that make views writes afresh
[[rebuilt]]
committed = "flow/pin_order.txt"
built = "$views/pin_order.txt"

[[rebuilt]]
committed = "signoff/trunkfish_rtr.bumps.toml"
built = "$views/trunkfish_rtr.bumps.toml"

# own checks
# The audit and the floorplan check run as scripts, because their make targets would
# remake the libraries or the placed layout in the copy wherever a source is newer.
[[fault]]
name = "scan_chain_skips_flop"
build = "python3 tests/faults/scan_skip_flop.py"
command = "make scan-sim NETLIST=build/layout/final.v GATESIM_THREADS=1"
says = "chain 5 FAIL: listed length"
needs = ["build/layout/final.v"]

[[fault]]
name = "eject_valid_unknown"
build = "python3 tests/faults/xprop_float_valid.py"
command = "make xprop-sim NETLIST=build/layout/final.v GATESIM_THREADS=1"
says = "ej_valid is unknown"
needs = ["build/layout/final.v"]

[[fault]]
name = "removed_hold_cell"
build = "python3 tests/faults/audit_removed_hold.py"
command = "python3 scripts/audit_cells.py build/layout/final.v --top trunkfish_rtr --removed build/lib/removed_cells.tsv"
says = "1 removed cell types are used"
needs = ["build/layout/final.v"]

[[fault]]
name = "west_pins_swapped"
build = "python3 tests/faults/pins_swapped.py"
command = "python3 scripts/check_floorplan.py --def build/layout/2_place.def"
says = "the west pins are not in the order of flow/pin_order.txt"
needs = ["build/layout/2_place.def"]

[[fault]]
name = "core_row_short"
build = "python3 tests/faults/outline_top_row.py"
command = "python3 scripts/check_floorplan.py --def build/layout/2_place.def"
says = "core (2.160, 2.160) to (125.820, 258.930) um, frozen at (2.160, 2.160) to (125.820, 259.200) um"
needs = ["build/layout/2_place.def"]
