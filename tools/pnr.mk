# place and route: laypnr runs the layout stages, which are OpenROAD commands
PNR_THREADS := 8
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit -log

# layout pictures: OpenROAD reads the DEF and draws it without a display
PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(PNR_THREADS) -exit

# options of the router's own that the layout stages take
export LAYOUT_TOOL_OPTIONS := tools/pnr_options.tcl
