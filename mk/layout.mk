LAYOUT := $(BUILD)/layout

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_LIBS ?= $(LIB_DIR)/*_SS_*.lib $(MACRO_LIB)
export LAYOUT_DIR := $(LAYOUT)
export LAYOUT_NETLIST LAYOUT_SDC LAYOUT_LIBS

# synthesis and the libraries are included after this file, so the inputs expand late
FLOORPLAN_INPUTS = flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/scan.tcl flow/pin_order.txt $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(REMOVED_CELLS)
PLACE_INPUTS = flow/settings.tcl flow/place.tcl flow/scan.tcl $(LAYOUT_SDC)

.DELETE_ON_ERROR:
.SECONDEXPANSION:

.PHONY: floorplan place layout-check layout-picture
floorplan: $(LAYOUT)/1_floorplan.odb
place: $(LAYOUT)/2_place.odb

flow/pin_order.txt: scripts/pin_order.py rtl/$(TOP).sv
	python3 scripts/pin_order.py --rtl rtl/$(TOP).sv --output $@

$(LAYOUT)/1_floorplan.odb: $$(FLOORPLAN_INPUTS)
	@mkdir -p $(LAYOUT)
	$(PNR) $(LAYOUT)/1_floorplan.log flow/floorplan.tcl

$(LAYOUT)/2_place.odb: $(LAYOUT)/1_floorplan.odb $$(PLACE_INPUTS)
	$(PNR) $(LAYOUT)/2_place.log flow/place.tcl

# floorplan and scan targets of the placed design
# The check must reject the bad case kept under tests/cases before it may pass the layout.
layout-check: $(LAYOUT)/2_place.odb
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def > $(LAYOUT)/check_floorplan_bad.txt
	grep -q "^FAIL" $(LAYOUT)/check_floorplan_bad.txt
	python3 scripts/check_floorplan.py --def $(LAYOUT)/2_place.def

layout-picture: $(LAYOUT)/2_place.odb
	python3 scripts/layout_picture.py --viewer "$(PICTURE)" --def $(LAYOUT)/2_place.def \
	  --output $(LAYOUT)/2_place.png

ALL_TARGETS += layout-check
