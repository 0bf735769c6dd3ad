# hand-off views
# This file is read before mk/layout.mk and mk/lib.mk, so the prerequisites that name
# their folders ($$(LAYOUT), $$(REMOVED_CELLS)) are expanded a second time.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
# the extraction rules hold one corner, which every timing corner reads
HANDOFF_SPEF := $(HANDOFF)/$(TOP)_rc_nominal.spef
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) \
  $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/pin_order.txt $(HANDOFF)/$(TOP).audit.txt
HANDOFF_CHECKS := $(HANDOFF)/timing_model_compare.txt $(HANDOFF)/abstract_check.txt

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

.SECONDEXPANSION:

$(HANDOFF)/$(TOP).gds: $$(LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $$(LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT)/final.v $@

$(HANDOFF)/$(TOP).lef $(HANDOFF_SPEF) &: $$(LAYOUT)/final.odb flow/settings.tcl flow/report.tcl flow/abstract.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_SPEF=$(HANDOFF_SPEF) $(PNR) $(HANDOFF)/abstract.log flow/abstract.tcl

# The timing views are written from the constraints without their driving cell,
# which would otherwise be counted into every arc of the view.
$(HANDOFF)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@

HANDOFF_TIMING_INPUTS := $$(LAYOUT)/final.odb $(HANDOFF_SPEF) $(HANDOFF)/func_model.sdc flow/settings.tcl \
  flow/timing_model.tcl
HANDOFF_TIMING = HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF)/func_model.sdc \
  HANDOFF_SPEF=$(HANDOFF_SPEF) LAYOUT_LIBS='$(LIB_DIR)/*_$*_*.lib $(MACRO_LIB)'

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_TIMING_INPUTS)
	$(HANDOFF_TIMING) $(PNR) $(HANDOFF)/timing_model_$*.log flow/timing_model.tcl

# flat timing of the routed block at the ports, one corner a session as for the views
$(HANDOFF)/flat_ports_%.tsv: $(HANDOFF_TIMING_INPUTS)
	$(HANDOFF_TIMING) HANDOFF_FLAT_REPORT=$@ $(PNR) $(HANDOFF)/flat_ports_$*.log flow/timing_model.tcl

$(HANDOFF)/timing_model_compare.txt: scripts/compare_timing_model.py $(HANDOFF)/func_model.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/flat_ports_$(corner).tsv)
	python3 scripts/compare_timing_model.py --cell $(TOP) --sdc $(HANDOFF)/func_model.sdc --output $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/flat_ports_$(corner).tsv)

# The check must reject the block's own abstract with the faults of the bad case kept
# under tests/cases, each named, before it may pass the abstract.
ABSTRACT_CHECK = $(PYTHON_EXE) scripts/check_abstract.py --gds $(HANDOFF)/$(TOP).gds \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top $(TOP)

$(HANDOFF)/abstract_check.txt: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds scripts/check_abstract.py \
  tests/cases/abstract_faults.sed
	sed -f tests/cases/abstract_faults.sed $(HANDOFF)/$(TOP).lef > $(HANDOFF)/abstract_faults.lef
	! $(ABSTRACT_CHECK) --lef $(HANDOFF)/abstract_faults.lef > $(HANDOFF)/abstract_check_faults.txt
	grep -q '^FAIL signal pins: rx_xp_flit\[0\] LEF M4 (127.896 ' $(HANDOFF)/abstract_check_faults.txt
	grep -q '^FAIL supply pins: VSS M9: ' $(HANDOFF)/abstract_check_faults.txt
	grep -q '^FAIL obstructions: M3: ' $(HANDOFF)/abstract_check_faults.txt
	grep -q '^1 passed, 3 failed' $(HANDOFF)/abstract_check_faults.txt
	rm $(HANDOFF)/abstract_faults.lef
	$(ABSTRACT_CHECK) --lef $(HANDOFF)/$(TOP).lef > $@.part
	mv $@.part $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).audit.txt: $$(LAYOUT)/final.odb $$(REMOVED_CELLS)
	@mkdir -p $(@D)
	$(MAKE) audit AUDIT_NETLIST=$(LAYOUT)/final.v AUDIT_REPORT=$@
