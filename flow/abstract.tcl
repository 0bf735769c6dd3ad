source flow/settings.tcl

read_libraries
read_db $layout_dir/final.odb
set handoff_dir $::env(HANDOFF_DIR)

# abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff_dir/$design.spef
