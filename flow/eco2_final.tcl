source flow/settings.tcl
source flow/report.tcl

# the ring clock's paths keep nanoseconds of slack, so this only guards the patch
set eco2_setup_margin 100
set eco2_hold_margin 20

read_corner_libraries 1
read_def $layout_dir/2_route.def
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_flow_constraints $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
define_path_groups
set block [ord::get_db_block]
set patch_cells [split [string trim [read [open $layout_dir/patch_cells.txt]]] \n]

# fill
# A database read from DEF has no global connection rules, so the supply pins of the fill
# and of the patch are tied by the grid's own rules again.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name $layout_dir/eco2_check_placement.rpt

# timing through the patch on the routed nets
set patch_pins [get_pins -of_objects [get_cells [lmap name $patch_cells {string map {[ \\[ ] \\]} $name}]]]
extract_for_timing $layout_dir/eco2_route.spef
foreach {corner delay} {ss max tt max ff min ss min tt min} {
  report_checks -through $patch_pins -path_delay $delay -corner $corner -digits 1 -fields {slew cap} \
    >> $layout_dir/eco2_patch_paths.rpt
}
foreach {delay margin} [list max $eco2_setup_margin min $eco2_hold_margin] {
  foreach corner {ss tt ff} {
    set path [lindex [find_timing_paths -through $patch_pins -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      error "eco2: no $delay path through the patch at $corner"
    }
    set slack [get_property $path slack]
    puts [format "eco2: worst %s slack through the patch at %s %.1f ps" $delay $corner $slack]
    if {$slack < $margin} {
      error "eco2: $delay slack through the patch at $corner is below $margin ps"
    }
  }
}

drt::check_drc -output_file $layout_dir/final_drc.rpt
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_cells $layout_dir/final.v

# final reports
report_path_groups $layout_dir/final_timing.rpt {ss ff}
report_design_figures $layout_dir/final_figures.rpt
report_clock_latency -digits 1 > $layout_dir/final_clock.rpt
foreach corner {ss ff} {
  report_clock_skew -corner $corner -digits 1 >> $layout_dir/final_clock.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $layout_dir/final_clock.rpt
}
report_checks -group_path_count 3 -path_delay max -fields {slew cap fanout} -digits 1 \
  > $layout_dir/final_paths_max.rpt
report_checks -group_path_count 3 -path_delay min -digits 1 > $layout_dir/final_paths_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/final_limits.rpt

# static IR of the routed grid
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
report_static_ir $layout_dir/final_ir
