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
# The core holds the synthesized cells, their growth to scan flops and the 24 macros
# at the starting utilization, twice as tall as wide, in seven bands of equal height:
#   cells 7,841.1 + scan growth 1,163.2 + macros 24 x 234.08 = 14,622 um2
#   core area 14,622 / 0.46 = 31,787 um2, height sqrt(2 x 31,787) = 252.1 um
#   band 252.1 / 7 = 36.0 um, rounded up to 36.72 um (17 x 2.16 um, whole rows and M4 tracks)
#   core 31,787 / 257.04 = 123.67 um wide, 123.714 um on the site grid
#   die 128.034 x 261.36 um with margins of 2.16 um
# The script takes the figures from the netlist that it reads.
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
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set band_step [expr {8 * $row_height}]
set band_height [expr {$band_step * ceil(sqrt($core_area * $height_over_width) / [llength $band_order] / $band_step)}]
set core_height [expr {$band_height * [llength $band_order]}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um, bands of %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height $band_height]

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
