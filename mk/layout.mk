LAYOUT := $(BUILD)/layout

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_LIBS ?= $(LIB_DIR)/*_SS_*.lib $(MACRO_LIB)
LAYOUT_LIBS_FAST ?= $(LIB_DIR)/*_FF_*.lib $(MACRO_LIB)
LAYOUT_LIBS_TYPICAL ?= $(LIB_DIR)/*_TT_*.lib $(MACRO_LIB)
export LAYOUT_DIR := $(LAYOUT)
export LAYOUT_NETLIST LAYOUT_SDC LAYOUT_LIBS LAYOUT_LIBS_FAST LAYOUT_LIBS_TYPICAL

# synthesis and the libraries are included after this file, so the inputs expand late
FLOORPLAN_INPUTS = flow/settings.tcl $(LAYOUT_TOOL_OPTIONS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
  flow/scan.tcl flow/pin_order.txt $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(REMOVED_CELLS)
PLACE_INPUTS = flow/settings.tcl $(LAYOUT_TOOL_OPTIONS) flow/place.tcl flow/scan.tcl flow/report.tcl $(LAYOUT_SDC)
CTS_INPUTS = flow/settings.tcl $(LAYOUT_TOOL_OPTIONS) flow/cts.tcl flow/scan.tcl flow/report.tcl $(LAYOUT_SDC)
ROUTE_INPUTS = flow/settings.tcl $(LAYOUT_TOOL_OPTIONS) flow/route.tcl flow/report.tcl $(LAYOUT_SDC)
ECO_INPUTS = flow/settings.tcl $(LAYOUT_TOOL_OPTIONS) flow/eco.tcl flow/report.tcl $(LAYOUT_SDC)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
# the register file macro has no layout of its own and stays a black box
GDS_ALLOW_EMPTY := fakeregfile_64x64

.DELETE_ON_ERROR:
.SECONDEXPANSION:

.PHONY: floorplan place cts route eco gds layout-check layout-picture
floorplan: $(LAYOUT)/1_floorplan.odb
place: $(LAYOUT)/2_place.odb
cts: $(LAYOUT)/3_cts.odb
route: $(LAYOUT)/4_route.odb
eco: $(LAYOUT)/final.odb
gds: $(LAYOUT)/final.gds

flow/pin_order.txt: scripts/pin_order.py rtl/$(TOP).sv
	python3 scripts/pin_order.py --rtl rtl/$(TOP).sv --output $@

$(LAYOUT)/1_floorplan.odb: $$(FLOORPLAN_INPUTS)
	@mkdir -p $(LAYOUT)
	$(PNR) $(LAYOUT)/1_floorplan.log flow/floorplan.tcl

$(LAYOUT)/2_place.odb: $(LAYOUT)/1_floorplan.odb $$(PLACE_INPUTS)
	$(PNR) $(LAYOUT)/2_place.log flow/place.tcl

$(LAYOUT)/3_cts.odb: $(LAYOUT)/2_place.odb $$(CTS_INPUTS)
	$(PNR) $(LAYOUT)/3_cts.log flow/cts.tcl

$(LAYOUT)/4_route.odb: $(LAYOUT)/3_cts.odb $$(ROUTE_INPUTS)
	$(PNR) $(LAYOUT)/4_route.log flow/route.tcl

# The ECO stage always writes the final database, DEF and netlist, also when
# the routed design needs no repair.
$(LAYOUT)/final.odb: $(LAYOUT)/4_route.odb $$(ECO_INPUTS)
	$(PNR) $(LAYOUT)/5_eco.log flow/eco.tcl

$(LAYOUT)/final.gds: $(LAYOUT)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LAYOUT)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) \
	  $(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@

# floorplan and scan targets of the placed design
# The check must reject the bad case kept under tests/cases, and the placed layout with
# its die moved to the width that the netlist gave before the outline was frozen, before
# it may pass the layout.
layout-check: $(LAYOUT)/2_place.odb
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def > $(LAYOUT)/check_floorplan_bad.txt
	grep -q "^FAIL" $(LAYOUT)/check_floorplan_bad.txt
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 128034 261360 ) ;/' $(LAYOUT)/2_place.def > $(LAYOUT)/outline_moved.def
	! python3 scripts/check_floorplan.py --def $(LAYOUT)/outline_moved.def > $(LAYOUT)/check_outline_moved.txt
	grep -q "^FAIL outline: die 128.034 x 261.360 um" $(LAYOUT)/check_outline_moved.txt
	grep -q "^6 passed, 1 failed" $(LAYOUT)/check_outline_moved.txt
	rm $(LAYOUT)/outline_moved.def
	python3 scripts/check_floorplan.py --def $(LAYOUT)/2_place.def

layout-picture: $(LAYOUT)/2_place.odb
	python3 scripts/layout_picture.py --viewer "$(PICTURE)" --def $(LAYOUT)/2_place.def \
	  --output $(LAYOUT)/2_place.png

ALL_TARGETS += layout-check

# routed layout picture, without the supply mesh (runs/layout_route.png is that of 1.0)
ROUTE_PICTURE ?= runs/layout_1_5.png

.PHONY: layout-picture-route
layout-picture-route: $(LAYOUT)/final.odb
	python3 scripts/layout_picture.py --viewer "$(PICTURE)" --def $(LAYOUT)/final.def --routing \
	  --resolution 0.4 --output $(ROUTE_PICTURE)
