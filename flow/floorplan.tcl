source flow/settings.tcl
source flow/scan.tcl

read_libraries
read_verilog $netlist_file
link_design $design
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# outline
# The frozen outline comes from the settings. The utilization that the netlist gives in
# it is printed, and a netlist that no longer fits at the planned utilization stops here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_growth [scan_area_growth $block]
set utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
set band_step [expr {8 * $row_height}]
set band_height [expr {$band_step * round($core_height / [llength $band_order] / $band_step)}]
if {abs($band_height * [llength $band_order] - $core_height) > 1e-6} {
  error "floorplan: the core height is not [llength $band_order] bands of whole rows and M4 tracks"
}
if {abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
  error "floorplan: the die does not hold the core with margins of $core_margin um"
}
if {$utilization > $target_utilization + 0.01} {
  error [format "floorplan: the netlist fills %.1f%% of the frozen core, over %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/macros.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/pins.tcl

source flow/pdn.tcl

# checks
check_setup -verbose > $layout_dir/floorplan_check_setup.rpt
if {[file size $layout_dir/floorplan_check_setup.rpt] > 0} {
  error "floorplan: constraint gaps, see $layout_dir/floorplan_check_setup.rpt"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $layout_dir/floorplan_grid_$net.rpt
}

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
