# restricted libraries and the cell-list audit

LIB_DIR       := $(BUILD)/lib
REMOVED_CELLS := $(LIB_DIR)/removed_cells.tsv
MACRO_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

.PHONY: lib audit audit-selftest
ALL_TARGETS += audit-selftest audit

lib: $(REMOVED_CELLS)

$(REMOVED_CELLS): scripts/restrict_liberty.py
	python3 scripts/restrict_liberty.py --out $(LIB_DIR) --jobs $(THREADS)

# the layout stages point AUDIT_NETLIST at their own netlist
AUDIT_NETLIST ?= $(SYNTH_NETLIST)
AUDIT_REPORT  ?= $(basename $(AUDIT_NETLIST)).audit.txt

.SECONDEXPANSION:
audit: $$(AUDIT_NETLIST) $(REMOVED_CELLS)
	python3 scripts/audit_cells.py $(AUDIT_NETLIST) --top $(TOP) --removed $(REMOVED_CELLS) --report $(AUDIT_REPORT)

# the audit must reject a netlist that uses removed cells and too much slvt, with exit 1
# and both faults named, not by a crash
audit-selftest: $(REMOVED_CELLS)
	python3 scripts/audit_cells.py tests/cases/audit_bad_netlist.v --removed $(REMOVED_CELLS) \
		--report $(LIB_DIR)/audit_selftest.txt; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "audit-selftest: expected exit 1, got $$status"; exit 1; fi; \
	grep -q 'removed cell types are used' $(LIB_DIR)/audit_selftest.txt && \
	grep -q 'slvt share .* is over the cap' $(LIB_DIR)/audit_selftest.txt && \
	echo "audit-selftest: the bad netlist was rejected for both faults"
