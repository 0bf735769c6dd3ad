# release 1.4: the ring node fix as a small ECO on the routed 1.3 database
#
# eco/ring_node.patch and eco/ring_tb.patch are applied on top of the 1.3 patches to copies
# under build/eco2/src.

ECO2          := $(BUILD)/eco2
ECO2_SRC      := $(ECO2)/src
ECO2_PATCHES  := $(ECO1_PATCHES) eco/ring_node.patch eco/ring_tb.patch
ECO2_RTL_LIST := $(ECO2_SRC)/files.f

.PHONY: eco2-src eco2-bench eco2-bench-eco1 eco2-synth

eco2-src: $(ECO2_SRC)/.applied

$(ECO2_SRC)/.applied: $(ECO2_PATCHES) rtl/files.f $(wildcard rtl/*.sv tb/*.sv tb/*.json tb/models/*.sv)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do test -s $$patch || continue; patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO2_SRC)/rtl/|' $(RTL_LIST) > $(ECO2_RTL_LIST)
	touch $@

# the 1.4 testbench on the 1.4 RTL, and on the 1.3 RTL, where the ring abort run must fail
ECO2_BENCH_LIST  := $(ECO2_SRC)/tb/bench_runs.json
ECO2_BENCH_FILES  = $$(python3 -c 'import json; print(" ".join("$(ECO2_SRC)/" + f for f in json.load(open("$(ECO2_BENCH_LIST)"))["files"]))')

eco2-bench: eco2-src
	$(MAKE) bench BENCH_DIR=$(ECO2)/bench BENCH_LIST=$(ECO2_BENCH_LIST) BENCH_RTL_LIST=$(ECO2_RTL_LIST) \
	  BENCH_FILES="$(ECO2_BENCH_FILES)"

eco2-bench-eco1: eco2-src eco1-src
	$(MAKE) bench BENCH_DIR=$(ECO2)/bench_eco1 BENCH_LIST=$(ECO2_BENCH_LIST) BENCH_RTL_LIST=$(ECO1_RTL_LIST) \
	  BENCH_FILES="$(ECO2_BENCH_FILES)"

# synthesis of the 1.4 RTL with the frozen script and constraints
ECO2_SYNTH_DIR := $(ECO2)/synth

eco2-synth: eco2-src $$(REMOVED_CELLS)
	$(MAKE) synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_LIST=$(ECO2_RTL_LIST)

ifeq ($(origin SYNTH_DIR),undefined)
$(ECO2_SYNTH_DIR)/$(TOP).v: $(ECO2_SRC)/.applied $$(REMOVED_CELLS) $(SYNTH_SCRIPT)
	$(MAKE) synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_LIST=$(ECO2_RTL_LIST)
endif

# the patch: one net of the routed 1.3 netlist takes the value that the synthesis of the
# 1.4 RTL needs there, built from standing nets and the new register, and every state
# point that reads the ring node is proved equal to that synthesis
ECO2_PATCH_DIR := $(ECO2)/patch
ECO2_START      = $(ECO1_LAYOUT)/final.odb
ECO2_LAYOUT    := $(ECO2)/layout

$(ECO2_PATCH_DIR)/edits.tcl: scripts/eco_rectify.py scripts/eco_cones.py $$(ECO1_LAYOUT)/final.odb $(ECO2_SYNTH_DIR)/$(TOP).v
	@mkdir -p $(@D)
	python3 scripts/eco_rectify.py --database-netlist $(ECO1_LAYOUT)/final.v --new-netlist $(ECO2_SYNTH_DIR)/$(TOP).v \
	  --liberty '$(LIB_DIR)/*_SS_*.lib' --liberty $(MACRO_LIB) --scope u_ring_node. --max-cells 4 \
	  --work $(@D)/proofs --proof-jobs $(THREADS) --tcl $@.tmp --report $(@D)/report.json
	mv $@.tmp $@

# the layout of 1.4 on the 1.3 database: the patch placed in free sites that no low wire
# crosses, its nets routed in a session that holds every other net as fixed wiring and
# taken into the placed DEF alone, then fill, checks and reports
ECO2_LAYOUT_INPUTS = flow/settings.tcl $(LAYOUT_TOOL_OPTIONS) flow/report.tcl $(LAYOUT_SDC)

$(ECO2_LAYOUT)/1_place.odb: $$(ECO2_START) $(ECO2_PATCH_DIR)/edits.tcl flow/eco2.tcl $$(ECO2_LAYOUT_INPUTS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO2_LAYOUT) ECO2_START=$(ECO2_START) ECO2_START_CHAINS=$(ECO1_LAYOUT)/scan_chains.txt \
	  ECO2_PATCH=$(ECO2_PATCH_DIR)/edits.tcl $(PNR) $(ECO2_LAYOUT)/1_place.log flow/eco2.tcl

$(ECO2_LAYOUT)/2_route.def: $(ECO2_LAYOUT)/1_place.odb flow/eco2_route.tcl scripts/def_splice.py $$(ECO2_LAYOUT_INPUTS)
	LAYOUT_DIR=$(ECO2_LAYOUT) $(PNR) $(ECO2_LAYOUT)/2_route.log flow/eco2_route.tcl
	! grep -q 'violation type' $(ECO2_LAYOUT)/2_route_drc.rpt
	python3 scripts/def_splice.py --placed $(ECO2_LAYOUT)/1_place.def --routed $(ECO2_LAYOUT)/2_route_scratch.def \
	  --nets $(ECO2_LAYOUT)/patch_nets.txt --output $@

$(ECO2_LAYOUT)/final.odb: $(ECO2_LAYOUT)/2_route.def flow/eco2_final.tcl $$(ECO2_LAYOUT_INPUTS)
	LAYOUT_DIR=$(ECO2_LAYOUT) $(PNR) $(ECO2_LAYOUT)/3_final.log flow/eco2_final.tcl

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO2_LAYOUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) \
	  $(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@

.PHONY: eco2-patch eco2 eco2-gds
eco2-patch: $(ECO2_PATCH_DIR)/edits.tcl
eco2: $(ECO2_LAYOUT)/final.odb
eco2-gds: $(ECO2_LAYOUT)/final.gds

# the frozen table of the 1.4 configuration: the patch's nets are routed on M1 to M5 (the
# ring clock leaf that the new register joins reaches M5), so every layer above is kept
ECO2_FROZEN_KEEP   := ports pins pin_order outline clock_tree placement logic netlist
ECO2_FROZEN_LAYERS := M6 M7 M8 M9 V5 V6 V7 V8

.PHONY: eco2-frozen
eco2-frozen: $(ECO2_LAYOUT)/frozen.toml

$(ECO2_LAYOUT)/frozen.toml: $(ECO2_LAYOUT)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start-def $(ECO1_LAYOUT)/final.def --final-def $(ECO2_LAYOUT)/final.def \
	  --start $(ECO1_LAYOUT)/final.def --keep $(ECO2_FROZEN_KEEP) --layers $(ECO2_FROZEN_LAYERS) \
	  --patch-report $(ECO2_PATCH_DIR)/report.json --final-chains $(ECO2_LAYOUT)/scan_chains.txt --output $@

# the project's own checks of the 1.4 netlist: scan shift through every chain, four-state
# run, cell audit, and a proof of every state point against the synthesis of the 1.4 RTL,
# which must reject the 1.3 netlist
ECO2_PROVE = python3 scripts/eco_prove.py --reference $(ECO2_SYNTH_DIR)/$(TOP).v \
	--liberty '$(LIB_DIR)/*_SS_*.lib' --liberty $(MACRO_LIB) --jobs $(THREADS)

.PHONY: eco2-checks eco2-prove eco2-prove-selftest
eco2-checks: $(ECO2_LAYOUT)/final.odb eco2-prove-selftest eco2-prove
	$(MAKE) scan-sim NETLIST=$(ECO2_LAYOUT)/final.v CHAINS=$(ECO2_LAYOUT)/scan_chains.txt SCAN_SIM=$(ECO2)/scan_sim
	$(MAKE) xprop-sim NETLIST=$(ECO2_LAYOUT)/final.v XPROP_SIM=$(ECO2)/xprop_sim
	$(MAKE) audit AUDIT_NETLIST=$(ECO2_LAYOUT)/final.v

eco2-prove: $(ECO2_LAYOUT)/final.odb
	$(ECO2_PROVE) --netlist $(ECO2_LAYOUT)/final.v --work $(ECO2)/prove/work --report $(ECO2)/prove/report.txt

eco2-prove-selftest: $$(ECO1_LAYOUT)/final.odb $(ECO2_SYNTH_DIR)/$(TOP).v
	! $(ECO2_PROVE) --netlist $(ECO1_LAYOUT)/final.v --work $(ECO2)/prove_selftest/work \
	  --report $(ECO2)/prove_selftest/report.txt > $(ECO2)/prove_selftest.log
	grep -q "^result      FAIL" $(ECO2)/prove_selftest/report.txt
	grep -q "^differ      [1-9]" $(ECO2)/prove_selftest/report.txt

# hand-off views of the 1.4 layout, written afresh each time
ECO2_HANDOFF := $(ECO2)/handoff

.PHONY: eco2-handoff eco2-picture
eco2-handoff: $(ECO2_LAYOUT)/final.gds
	rm -rf $(ECO2_HANDOFF)
	$(MAKE) handoff LAYOUT=$(ECO2_LAYOUT) HANDOFF=$(ECO2_HANDOFF) -o $(ECO2_LAYOUT)/final.odb -o $(ECO2_LAYOUT)/final.gds

# picture of the 1.4 layout: the patch over the 1.3 layout, with a zoom on its cells
eco2-picture: $(ECO2_LAYOUT)/final.odb
	$(call eco_picture,$(ECO1_LAYOUT)/final.def,$(ECO2_LAYOUT)/final.def,runs/layout_eco2.png,trunkfish_rtr 1.4 ECO on the 1.3 layout)
