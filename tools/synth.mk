# synthesis with gatesyn (tools/synth.tcl)

GATESYN        ?= gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_DONT_USE := SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

SYNTH_RUN = mkdir -p $(SYNTH_DIR) && rm -rf $(SYNTH_DIR)/stages && \
	SYNTH_TOP=$(TOP) \
	SYNTH_FILES=$(RTL_LIST) \
	SYNTH_NUM_VCS=$(NUM_VCS) \
	SYNTH_LIB_DIR=$(LIB_DIR) \
	SYNTH_MACRO_LIB=$(MACRO_LIB) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_OUT_DIR=$(SYNTH_DIR) \
	SYNTH_NETLIST=$(SYNTH_NETLIST).tmp \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_KEEP_MODULES='$(SYNTH_KEEP_MODULES)' \
	$(GATESYN) --run-record $(SYNTH_DIR)/run_record.txt $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	grep -E '^(Note: \[FLOW-04|Warning)' $(SYNTH_DIR)/synth.log; \
	mv $(SYNTH_NETLIST).tmp $(SYNTH_NETLIST)
