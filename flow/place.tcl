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
# Sources are micro-bumps on a 40 um pitch over the block, VDD and VSS alternating,
# each feeding the M9 straps under its pad. The cells' own estimates are scaled to
# the logic power target, each SRAM draws the 1.5 mW that the specification
# assumes, and the supply is the typical one.
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set scene [sta::cmd_scene]
set logic_power 0.0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ne $macro_master} {
    set logic_power [expr {$logic_power + [lindex [sta::instance_power $inst $scene] 3]}]
  }
}
set scale [expr {$logic_power_target_w / $logic_power}]
set total_power 0.0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $macro_master} {
    set power $sram_power_w
  } else {
    set power [expr {[lindex [sta::instance_power $inst $scene] 3] * $scale}]
  }
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $power
  set total_power [expr {$total_power + $power}]
}

set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
set die_y [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
set sources [dict create VDD {} VSS {}]
for {set column 0} {($column + 0.5) * $bump_pitch < $die_x} {incr column} {
  for {set row 0} {($row + 0.5) * $bump_pitch < $die_y} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    dict lappend sources $net [list [expr {($column + 0.5) * $bump_pitch}] [expr {($row + 0.5) * $bump_pitch}]]
  }
}
set ir_report [open $layout_dir/place_ir.rpt w]
puts $ir_report [format "power %.1f mW (logic %.1f mW after scaling by %.2f)" \
  [expr {$total_power * 1e3}] [expr {$logic_power_target_w * 1e3}] $scale]
set worst_pct 0.0
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $supply_voltage_tt : 0.0}]
  set source_file $layout_dir/place_ir_$net.src
  set out [open $source_file w]
  foreach point [dict get $sources $net] {
    puts $out "[lindex $point 0], [lindex $point 1], $bump_size, $level"
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $layout_dir/place_ir_$net.csv
  set drop 0.0
  set csv [open $layout_dir/place_ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {max($drop, abs($voltage - $level))}]
  }
  close $csv
  set pct [expr {100.0 * $drop / $supply_voltage_tt}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts $ir_report [format "%s %d bumps, worst drop %.2f mV, %.2f %%" $net [llength [dict get $sources $net]] \
    [expr {$drop * 1e3}] $pct]
}
puts $ir_report [format "worst %.2f %% against %.1f %%: %s" $worst_pct $ir_drop_limit_pct \
  [expr {$worst_pct <= $ir_drop_limit_pct ? "within" : "OVER THE LIMIT"}]]
close $ir_report
