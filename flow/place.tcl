source flow/settings.tcl
source flow/scan.tcl
source flow/report.tcl

read_libraries
read_db $layout_dir/1_floorplan.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# scan flops
scan_swap_flops $block
global_connect

# first placement
global_placement -density $place_density

# tie cells
# Synthesis leaves one tie cell of each kind for the whole block, with the macros'
# all-ones write masks among its loads. Splitting it here, one tie beside each load,
# keeps a net of 1,536 pins out of the timing-driven placement.
repair_tie_fanout -separation 0.5

# scan chains
scan_stitch_chains $block $scan_chain_count $scan_column_width $layout_dir/scan_chains.txt

# port buffers
# Every switching port meets a buffer and no logic, so the block's ports load
# and drive alike wherever it is placed.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# timing-driven placement
global_placement -incremental -timing_driven -routability_driven -density $place_density

# repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $layout_dir/place_check_placement.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $layout_dir/place_grid_$net.rpt
}
check_setup -verbose > $layout_dir/place_check_setup.rpt
if {[file size $layout_dir/place_check_setup.rpt] > 0} {
  error "place: constraint gaps, see $layout_dir/place_check_setup.rpt"
}

write_db $layout_dir/2_place.odb
write_def $layout_dir/2_place.def
write_verilog $layout_dir/2_place.v

define_path_groups
report_path_groups $layout_dir/place_timing.rpt {{}}
report_checks -group_path_count 3 -path_delay max -fields {slew cap fanout input_pins} -digits 1 \
  > $layout_dir/place_paths_max.rpt
report_checks -group_path_count 1 -path_delay min -digits 1 > $layout_dir/place_paths_min.rpt
report_design_area > $layout_dir/place_area.rpt

# congestion
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/place_congestion.rpt

# early static IR
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
report_static_ir $layout_dir/place_ir
