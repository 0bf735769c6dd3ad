# gate-level simulations of the stitched netlist: scan shift through every chain, and
# control outputs known after reset

NETLIST ?= $(BUILD)/layout/2_place.v
CHAINS  ?= $(BUILD)/layout/scan_chains.txt

GATESIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_SRAM  := tb/models/fakeregfile_64x64.sv
SCAN_SIM      := $(BUILD)/scan_sim

SCAN_SIM_ARGS = --cell-models $(GATESIM_CELLS) --sram-model $(GATESIM_SRAM) --simulator "$(GATESIM_RUN)"

.PHONY: scan-sim scan-sim-selftest

scan-sim:
	python3 scripts/scan_sim.py $(SCAN_SIM_ARGS) --netlist $(NETLIST) --chains $(CHAINS) --out $(SCAN_SIM)/run

# a chain list with three faults, a missing netlist and a missing chain list must be rejected
scan-sim-selftest:
	mkdir -p $(SCAN_SIM)/selftest
	python3 tests/cases/scan_bad_chains.py --chains $(CHAINS) --output $(SCAN_SIM)/selftest/bad_chains.txt \
	  --expected $(SCAN_SIM)/selftest/expected.txt
	! python3 scripts/scan_sim.py $(SCAN_SIM_ARGS) --netlist $(NETLIST) --chains $(SCAN_SIM)/selftest/bad_chains.txt \
	  --out $(SCAN_SIM)/selftest/bad_chains > $(SCAN_SIM)/selftest/bad_chains.log
	while read -r line; do \
	  grep -qF -- "$$line" $(SCAN_SIM)/selftest/bad_chains.log || { echo "scan-sim-selftest: no '$$line'"; exit 1; }; \
	done < $(SCAN_SIM)/selftest/expected.txt
	! python3 scripts/scan_sim.py $(SCAN_SIM_ARGS) --netlist $(SCAN_SIM)/selftest/no_netlist.v --chains $(CHAINS) \
	  --out $(SCAN_SIM)/selftest/no_netlist > $(SCAN_SIM)/selftest/no_netlist.log
	grep -q "netlist .* is missing" $(SCAN_SIM)/selftest/no_netlist.log
	! python3 scripts/scan_sim.py $(SCAN_SIM_ARGS) --netlist $(NETLIST) --chains $(SCAN_SIM)/selftest/no_chains.txt \
	  --out $(SCAN_SIM)/selftest/no_chains > $(SCAN_SIM)/selftest/no_chains.log
	grep -q "chain list .* is missing" $(SCAN_SIM)/selftest/no_chains.log
	@echo "scan-sim-selftest: PASS, the faulty chain list and the missing netlist and chain list were rejected"

XPROP_SIM := $(BUILD)/xprop_sim

XPROP_SIM_ARGS = --cell-models $(GATESIM_CELLS) --sram-model $(GATESIM_SRAM) --simulator "$(GATESIM_RUN)"

.PHONY: xprop-sim xprop-sim-selftest

xprop-sim:
	python3 scripts/xprop_sim.py $(XPROP_SIM_ARGS) --netlist $(NETLIST) --out $(XPROP_SIM)/run

# a netlist whose ring reset drives nothing, and a missing netlist, must both be rejected
xprop-sim-selftest:
	mkdir -p $(XPROP_SIM)/selftest
	python3 tests/cases/xprop_cut_reset.py --netlist $(NETLIST) --port ring_rst_n \
	  --output $(XPROP_SIM)/selftest/cut_ring_reset.v
	! python3 scripts/xprop_sim.py $(XPROP_SIM_ARGS) --netlist $(XPROP_SIM)/selftest/cut_ring_reset.v \
	  --out $(XPROP_SIM)/selftest/cut_ring_reset > $(XPROP_SIM)/selftest/cut_ring_reset.log
	grep -q "FAIL ring cycle 3: ring_out_valid is unknown" $(XPROP_SIM)/selftest/cut_ring_reset.log
	! python3 scripts/xprop_sim.py $(XPROP_SIM_ARGS) --netlist $(XPROP_SIM)/selftest/no_netlist.v \
	  --out $(XPROP_SIM)/selftest/no_netlist > $(XPROP_SIM)/selftest/no_netlist.log
	grep -q "netlist .* is missing" $(XPROP_SIM)/selftest/no_netlist.log
	@echo "xprop-sim-selftest: PASS, the netlist without its ring reset and the missing netlist were rejected"

.PHONY: gatesim
gatesim: scan-sim-selftest scan-sim xprop-sim-selftest xprop-sim
