source flow/settings.tcl

# One corner a session: with several corners loaded, the fast view would take
# the slow corner's clock to output times.
set corner $::env(HANDOFF_CORNER)
read_libraries
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_DIR)/$design.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_DIR)/${design}_$corner.lib
