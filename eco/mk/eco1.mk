# release 1.3: functional ECO of the allocator on the routed 1.2 database
#
# rtl/ and tb/ stay as frozen; eco/*.patch is applied to copies under build/eco1/src.
# The includes of synthesis, libraries and layout come after this one, so prerequisites that
# name their variables are expanded a second time.

.SECONDEXPANSION:

ECO1          := $(BUILD)/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_PATCHES  := eco/rtl.patch eco/tb.patch
ECO1_RTL_LIST := $(ECO1_SRC)/files.f

.PHONY: eco1-src eco1-bench eco1-synth

eco1-src: $(ECO1_SRC)/.applied

# a copy of the frozen sources with the patches applied, and a file list that names the copy
$(ECO1_SRC)/.applied: $(ECO1_PATCHES) rtl/files.f $(wildcard rtl/*.sv tb/*.sv tb/*.json tb/models/*.sv)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do test -s $$patch || continue; patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO1_SRC)/rtl/|' $(RTL_LIST) > $(ECO1_RTL_LIST)
	touch $@

# the testbench on the patched RTL, with the runs of the patched run list
ECO1_BENCH_DIR  := $(ECO1)/bench
ECO1_BENCH_LIST := $(ECO1_SRC)/tb/bench_runs.json

eco1-bench: eco1-src
	$(MAKE) bench BENCH_DIR=$(ECO1_BENCH_DIR) BENCH_LIST=$(ECO1_BENCH_LIST) BENCH_RTL_LIST=$(ECO1_RTL_LIST) \
	  BENCH_FILES="$$(python3 -c 'import json; print(" ".join("$(ECO1_SRC)/" + f for f in json.load(open("$(ECO1_BENCH_LIST)"))["files"]))')"

# synthesis of the patched RTL with the frozen script and constraints
ECO1_SYNTH_DIR := $(ECO1)/synth

eco1-synth: eco1-src $$(REMOVED_CELLS)
	$(MAKE) synth SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_LIST=$(ECO1_RTL_LIST)

# the patched testbench on the frozen RTL, which must show the weakness that the ECO removes
ECO1_FROZEN_BENCH_DIR := $(ECO1)/bench_frozen

.PHONY: eco1-bench-frozen
eco1-bench-frozen: eco1-src
	$(MAKE) bench BENCH_DIR=$(ECO1_FROZEN_BENCH_DIR) BENCH_LIST=$(ECO1_BENCH_LIST) BENCH_RTL_LIST=$(RTL_LIST) \
	  BENCH_FILES="$$(python3 -c 'import json; print(" ".join("$(ECO1_SRC)/" + f for f in json.load(open("$(ECO1_BENCH_LIST)"))["files"]))')"

# the patch: the whole fan-in cone of every state point whose function moves, copied from
# the flat synthesis of the patched RTL and reading only registers and inputs, so that the
# allocator loop is laid out anew in the room that its old cones leave; standing nets
# that a patch net equals hand it their loads, so that their cones go too (runs/eco1.rst;
# the cut at the allocator's ports that reuses standing logic is the script's other mode)
ECO1_KEPT_MODULE   := rtr_switch_alloc
ECO1_KEPT_INSTANCE := u_switch_alloc
ECO1_PATCH_DIR     := $(ECO1)/patch
ECO1_STAGES        := $(ECO1)/stages
ECO1_LAYOUT        := $(ECO1)/layout
ECO1_SLVT          := $(ECO1)/slvt
ECO1_START          = $(LAYOUT)/final.odb
# Incremental routing of the patch left overflow that detailed routing could not clear,
# so every signal net is routed again (runs/eco1.rst).
ECO1_FULL_ROUTE    := 1

# Each synthesis runs in a make of its own, whose synthesis rule then builds the netlist,
# so these rules stand only where no synthesis folder is given.
ifeq ($(origin SYNTH_DIR),undefined)
$(ECO1_SYNTH_DIR)/$(TOP).v: $(ECO1_SRC)/.applied $$(REMOVED_CELLS) $(SYNTH_SCRIPT)
	$(MAKE) synth SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_LIST=$(ECO1_RTL_LIST)

$(ECO1)/kept_frozen/$(TOP).v: $$(RTL_LIST) $$(RTL_SOURCES) $$(REMOVED_CELLS) $(SYNTH_SCRIPT)
	$(MAKE) synth SYNTH_DIR=$(ECO1)/kept_frozen SYNTH_KEEP_MODULES=$(ECO1_KEPT_MODULE)

$(ECO1)/kept_patched/$(TOP).v: $(ECO1_SRC)/.applied $$(REMOVED_CELLS) $(SYNTH_SCRIPT)
	$(MAKE) synth SYNTH_DIR=$(ECO1)/kept_patched RTL_LIST=$(ECO1_RTL_LIST) SYNTH_KEEP_MODULES=$(ECO1_KEPT_MODULE)
endif

$(ECO1_PATCH_DIR)/edits.tcl: scripts/eco_cones.py $$(LAYOUT)/final.v $(ECO1_SYNTH_DIR)/$(TOP).v \
    $(ECO1)/kept_frozen/$(TOP).v $(ECO1)/kept_patched/$(TOP).v
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --database-netlist $(LAYOUT)/final.v --new-netlist $(ECO1_SYNTH_DIR)/$(TOP).v \
	  --old-kept $(ECO1)/kept_frozen/$(TOP).v --new-kept $(ECO1)/kept_patched/$(TOP).v \
	  --instance $(ECO1_KEPT_INSTANCE) --liberty '$(LIB_DIR)/*_SS_*.lib' --liberty $(MACRO_LIB) \
	  --work $(@D)/proofs --proof-jobs $(THREADS) --tcl $@.tmp --report $(@D)/report.json --copy-cones --share-duplicates
	mv $@.tmp $@

# the layout of 1.3: the patch placed and routed on the 1.2 database and the timing ECO
# stage of the frozen flow on the result, under build/eco1/stages; then the ECO's
# threshold budget under build/eco1/slvt, and the clock leaves of the new port registers,
# which writes the final layout under build/eco1/layout
ECO1_ROUTE_INPUTS = flow/settings.tcl $(LAYOUT_TOOL_OPTIONS) flow/eco1.tcl flow/report.tcl $(LAYOUT_SDC)

$(ECO1_STAGES)/4_route.odb: $$(ECO1_START) $(ECO1_PATCH_DIR)/edits.tcl $$(ECO1_ROUTE_INPUTS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO1_STAGES) ECO1_START=$(ECO1_START) ECO1_START_CHAINS=$(LAYOUT)/scan_chains.txt \
	  ECO1_PATCH=$(ECO1_PATCH_DIR)/edits.tcl ECO1_FULL_ROUTE=$(ECO1_FULL_ROUTE) \
	  $(PNR) $(ECO1_STAGES)/4_eco1.log flow/eco1.tcl

$(ECO1_STAGES)/final.odb: $(ECO1_STAGES)/4_route.odb $$(ECO_INPUTS)
	LAYOUT_DIR=$(ECO1_STAGES) $(PNR) $(ECO1_STAGES)/5_eco.log flow/eco.tcl

$(ECO1_SLVT)/final.odb: $(ECO1_STAGES)/final.odb flow/eco1_slvt.tcl flow/settings.tcl flow/report.tcl $(LAYOUT_SDC)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO1_SLVT) ECO1_STAGE_DIR=$(ECO1_STAGES) $(PNR) $(ECO1_SLVT)/6_slvt.log flow/eco1_slvt.tcl

$(ECO1_LAYOUT)/final.odb: $(ECO1_SLVT)/final.odb flow/eco1_port.tcl flow/settings.tcl flow/report.tcl $(LAYOUT_SDC)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(ECO1_LAYOUT) ECO1_SLVT_DIR=$(ECO1_SLVT) $(PNR) $(ECO1_LAYOUT)/7_port.log flow/eco1_port.tcl
	cp $(ECO1_STAGES)/scan_chains.txt $(ECO1_LAYOUT)/scan_chains.txt

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO1_LAYOUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) \
	  $(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@

.PHONY: eco1-patch eco1-route eco1 eco1-gds
eco1-patch: $(ECO1_PATCH_DIR)/edits.tcl
eco1-route: $(ECO1_STAGES)/4_route.odb
eco1: $(ECO1_LAYOUT)/final.odb
eco1-gds: $(ECO1_LAYOUT)/final.gds

# the frozen table of the ECO's configuration, from the start and final DEF
ECO1_FROZEN_KEEP   := ports pins pin_order outline clock_tree placement
ECO1_FROZEN_LAYERS := M8 M9 V7 V8

# eco1-frozen writes the table that sign-off compares with signoff/trunkfish_rtr_eco1.frozen.toml
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_LAYOUT)/frozen.toml

$(ECO1_LAYOUT)/frozen.toml: $(ECO1_LAYOUT)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --start-def $(LAYOUT)/final.def --final-def $(ECO1_LAYOUT)/final.def \
	  --start $(LAYOUT)/final.def --keep $(ECO1_FROZEN_KEEP) --layers $(ECO1_FROZEN_LAYERS) --output $@

# the project's own checks of the ECO netlist: scan shift through every chain, four-state
# run, cell audit, and a proof of every state point against the synthesis of the patched RTL
ECO1_PROVE = python3 scripts/eco_prove.py --reference $(ECO1_SYNTH_DIR)/$(TOP).v \
	--liberty '$(LIB_DIR)/*_SS_*.lib' --liberty $(MACRO_LIB) --jobs $(THREADS)

.PHONY: eco1-checks eco1-prove eco1-prove-selftest
eco1-checks: $(ECO1_LAYOUT)/final.odb eco1-prove-selftest eco1-prove
	$(MAKE) scan-sim NETLIST=$(ECO1_LAYOUT)/final.v CHAINS=$(ECO1_LAYOUT)/scan_chains.txt SCAN_SIM=$(ECO1)/scan_sim
	$(MAKE) xprop-sim NETLIST=$(ECO1_LAYOUT)/final.v XPROP_SIM=$(ECO1)/xprop_sim
	$(MAKE) audit AUDIT_NETLIST=$(ECO1_LAYOUT)/final.v

eco1-prove: $(ECO1_LAYOUT)/final.odb
	$(ECO1_PROVE) --netlist $(ECO1_LAYOUT)/final.v --work $(ECO1)/prove/work --report $(ECO1)/prove/report.txt

# the proof must reject the frozen layout, whose allocator is the old one
eco1-prove-selftest: $$(LAYOUT)/final.odb
	! $(ECO1_PROVE) --netlist $(LAYOUT)/final.v --work $(ECO1)/prove_selftest/work \
	  --report $(ECO1)/prove_selftest/report.txt > $(ECO1)/prove_selftest.log
	grep -q "^result      FAIL" $(ECO1)/prove_selftest/report.txt
	grep -q "^differ      [1-9]" $(ECO1)/prove_selftest/report.txt

# The allocator of eco/rtl.patch is the plain form of the rule (eco/rtl_plain.patch,
# which the design reviews and the protocol model read) written for depth. The
# equivalence checker proves the synthesis of the patched RTL equal to the RTL with the
# plain form.
ECO1_PLAIN_SRC  := $(ECO1)/plain_src

$(ECO1_PLAIN_SRC)/.applied: eco/rtl_plain.patch rtl/files.f $(wildcard rtl/*.sv)
	rm -rf $(ECO1_PLAIN_SRC) && mkdir -p $(ECO1_PLAIN_SRC)
	cp -r rtl $(ECO1_PLAIN_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_PLAIN_SRC) < eco/rtl_plain.patch
	sed 's|^rtl/|$(ECO1_PLAIN_SRC)/rtl/|' rtl/files.f > $(ECO1_PLAIN_SRC)/files.f
	touch $@

ECO1_RULE_EQUIV = $(MAKE) equiv RTL_LIST=$(ECO1_PLAIN_SRC)/files.f

# The checker refutes no wrong form of the rule. With a young vc put ahead of an aged one,
# or with young vcs served against the vc pointer, it ends undecided after about nine
# minutes (no relation between the registers found, exit 2): its job names no reset, and
# an order differs only while heads are buffered, which takes a configuration through the
# ring. The self test therefore has sby refute the second wrong form against the plain
# form, on the allocator miter of mk/proof.mk, and passes only on a counterexample trace
# in which the outputs differ.
.PHONY: eco1-rule-equiv eco1-rule-equiv-selftest
eco1-rule-equiv: lib $(ECO1_PLAIN_SRC)/.applied $(ECO1_SRC)/.applied
	$(MAKE) eco1-synth
	$(ECO1_RULE_EQUIV) EQUIV_NETLIST=$(ECO1_SYNTH_DIR)/$(TOP).v EQUIV_HINTS=$(ECO1_SYNTH_DIR)/stages \
	  EQUIV_DIR=$(ECO1)/rule_equiv > $(ECO1)/rule_equiv.log 2>&1
	grep -q '"verdict": *"EQUIVALENT"' $$(realpath $(ECO1)/rule_equiv)/result.json
	grep 'Verdict' $(ECO1)/rule_equiv.log | tail -1

eco1-rule-equiv-selftest: $(ECO1_PLAIN_SRC)/.applied $$(FORMAL_ALLOC)/young_order.sv
	@$(call sby_run,alloc_mutant,rule_wrong) && $(call sby_refuted,alloc_mutant,rule_wrong,outputs_equal)

# hand-off views of the ECO layout: the frozen flow's hand-off rules pointed at it, with the
# final layout taken as built, so the views are written afresh each time
ECO1_HANDOFF := $(ECO1)/handoff

.PHONY: eco1-handoff
eco1-handoff: $(ECO1_LAYOUT)/final.gds
	rm -rf $(ECO1_HANDOFF)
	$(MAKE) handoff LAYOUT=$(ECO1_LAYOUT) HANDOFF=$(ECO1_HANDOFF) -o $(ECO1_LAYOUT)/final.odb -o $(ECO1_LAYOUT)/final.gds

# picture of the ECO layout: placement by unit, the macros and the patch over the 1.2 layout
.PHONY: eco1-picture
eco1-picture: $(ECO1_LAYOUT)/final.odb
	$(call eco_picture,$(LAYOUT)/final.def,$(ECO1_LAYOUT)/final.def,runs/layout_eco1.png,trunkfish_rtr 1.3 ECO on the 1.2 layout)
