# equivalence of a netlist with the RTL

EQUIV_DIR     := $(BUILD)/equiv
# the layout stages point EQUIV_NETLIST at their placed netlist
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages
EQUIV_WALL_S  ?= 3600

.PHONY: equiv
.SECONDEXPANSION:

# expanded late, since the synthesis and library includes come after this one
equiv: $$(EQUIV_NETLIST) $$(REMOVED_CELLS)
	$(EQUIV_RUN)
