include = ["signoff/trunkfish_rtr.limits.toml", "signoff/trunkfish_rtr.bumps.toml", "signoff/trunkfish_rtr_eco2.frozen.toml"]
design = "eco/design_eco2.json"
patience = 6

# the sources of 1.4 are the frozen ones with the 1.3 patches and the ring node's applied,
# under build/eco2/src
[vars]
synth = "build/eco2/synth"
layout = "build/eco2/layout"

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
model = ["build/eco2/src/tb/models/fakeregfile_64x64.sv"]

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

# what 1.4 keeps of 1.3: SS setup 1 ps below 1.3's 33.9 ps, hold at each corner at most
# 1 ps below 1.3's (31.0, 19.4 and 8.75 ps), the workload power goal of 1.3, and the static
# drop at most 0.01 points above 1.3's 2.04%
[[goal]]
figure = "setup_slack_ns"
min = 0.0329

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0300

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.0184

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.00775

[[goal]]
figure = "power_mw"
max = 152.4

[[goal]]
figure = "ir_drop_pct"
max = 2.05

# size of the ECO by its plan (runs/eco2.rst): one AND gate and one register in free
# sites, no standing cell removed, resized or moved, and the eight nets whose pins change
# routed again (the old raise term, the done flag, the synchronized core reset flag, the
# gate's output, the register's output, the ring clock leaf, the scan enable net and the
# scan input that the register takes)
[[goal]]
figure = "cells_added"
max = 2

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
max = 8

# the frozen table, written by scripts/eco_frozen.py from the start and final DEF
[[rebuilt]]
committed = "signoff/trunkfish_rtr_eco2.frozen.toml"
built = "$layout/frozen.toml"

# own checks on the 1.4 netlist
[[fault]]
name = "scan_chain_skips_flop"
build = "python3 tests/faults/scan_skip_flop.py --netlist build/eco2/layout/final.v --chains build/eco2/layout/scan_chains.txt"
command = "make scan-sim NETLIST=build/eco2/layout/final.v CHAINS=build/eco2/layout/scan_chains.txt SCAN_SIM=build/eco2/scan_sim GATESIM_THREADS=1"
says = "chain 5 FAIL: listed length"
needs = ["build/eco2/layout/final.v", "build/eco2/layout/scan_chains.txt"]

[[fault]]
name = "eject_valid_unknown"
build = "python3 tests/faults/xprop_float_valid.py --netlist build/eco2/layout/final.v"
command = "make xprop-sim NETLIST=build/eco2/layout/final.v XPROP_SIM=build/eco2/xprop_sim GATESIM_THREADS=1"
says = "ej_valid is unknown"
needs = ["build/eco2/layout/final.v"]

[[fault]]
name = "removed_hold_cell"
build = "python3 tests/faults/audit_removed_hold.py --netlist build/eco2/layout/final.v"
command = "python3 scripts/audit_cells.py build/eco2/layout/final.v --top trunkfish_rtr --removed build/lib/removed_cells.tsv"
says = "1 removed cell types are used"
needs = ["build/eco2/layout/final.v"]
