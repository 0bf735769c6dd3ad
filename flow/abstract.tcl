source flow/settings.tcl
source flow/report.tcl

read_libraries
read_db $layout_dir/final.odb

# abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef

# parasitics
# The extraction rules hold one corner, so one SPEF serves SS, TT and FF. It is
# extracted as the flow's routed timing is.
extract_for_timing $::env(HANDOFF_SPEF)
