# floorplan picture for the README, drawn from the routed DEF
# The DEF is taken as it stands, so drawing the picture never starts a layout run.
.PHONY: floorplan-picture
floorplan-picture: doc/floorplan.png

doc/floorplan.png: $(LAYOUT)/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(LAYOUT)/final.def --output $@

# ECO picture: the final layout by unit, with the cells that are new or resized since the start layout
# $(call eco_picture,start DEF,final DEF,picture,title)
eco_picture = $(PYTHON_EXE) scripts/eco_picture.py --start $(1) --final $(2) \
  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF)) --title '$(4)' --output $(3)

# the same drawing for any pair of DEFs, e.g.
# make eco-picture ECO_PICTURE_START=a.def ECO_PICTURE_FINAL=b.def ECO_PICTURE=b.png
ECO_PICTURE_TITLE ?= trunkfish_rtr ECO layout

.PHONY: eco-picture
eco-picture:
	$(if $(and $(ECO_PICTURE_START),$(ECO_PICTURE_FINAL),$(ECO_PICTURE)),,$(error eco-picture needs ECO_PICTURE_START and ECO_PICTURE_FINAL and ECO_PICTURE))
	$(call eco_picture,$(ECO_PICTURE_START),$(ECO_PICTURE_FINAL),$(ECO_PICTURE),$(ECO_PICTURE_TITLE))
