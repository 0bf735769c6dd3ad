# synthesis of the router on the restricted slow-corner libraries

SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/func.sdc
RTL_LIST      := rtl/files.f
RTL_SOURCES    = $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST) 2>/dev/null)

.PHONY: synth FORCE

synth: $(SYNTH_NETLIST)

# rewritten only when NUM_VCS changes, so the netlist follows the parameter
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "NUM_VCS=$(NUM_VCS)" | cmp -s - $@ || echo "NUM_VCS=$(NUM_VCS)" > $@

$(SYNTH_NETLIST): $(REMOVED_CELLS) $(RTL_LIST) $(RTL_SOURCES) $(SYNTH_SDC) $(SYNTH_DIR)/parameters $(SYNTH_SCRIPT)
	$(SYNTH_RUN)
