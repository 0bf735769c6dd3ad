# floorplan picture for the README, drawn from the routed DEF
# The DEF is taken as it stands, so drawing the picture never starts a layout run.
.PHONY: floorplan-picture
floorplan-picture: doc/floorplan.png

doc/floorplan.png: $(LAYOUT)/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(LAYOUT)/final.def --output $@
