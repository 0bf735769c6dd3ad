source flow/settings.tcl
source flow/scan.tcl
source flow/report.tcl

read_corner_libraries
read_db $layout_dir/2_place.odb
read_flow_constraints $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# scan enable tree
# Placement buffered scan_en while case analysis held it, which left a chain of
# small inverters some 1.3 ns deep. Those buffers and inverters are taken out,
# every load goes back on the port's net, and repair_design builds a new tree.
# Every load must see scan_en itself, not its complement.
set scan_enable [[$block findBTerm scan_en] getNet]
set frontier [list [list $scan_enable 0]]
set tree_cells {}
set scan_loads {}
while {[llength $frontier] > 0} {
  set next {}
  foreach item $frontier {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        lappend tree_cells $inst
        lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {INV} $master_name]}]]
      } elseif {$inverted} {
        error "cts: [$inst getName] sees scan_en inverted"
      } else {
        lappend scan_loads $iterm
      }
    }
  }
  set frontier $next
}
foreach inst $tree_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $scan_loads {
  $iterm connect $scan_enable
}
puts "cts: scan_en tree of [llength $tree_cells] cells removed, [llength $scan_loads] loads joined"
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# clock trees
# Each SRAM clock pin hangs alone behind its own clock gate in the wrapper. The
# tree builder balances those gated branches against the registers, so the
# macros are clocked with their registers and stay on the tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
report_cts -out_file $layout_dir/cts_tree.rpt

# scan order follows the tree
scan_reorder_by_clock $block $layout_dir/scan_chains.txt

# port budgets follow the tree
set ::clock_tree_built 1
read_flow_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $layout_dir/cts_check_placement.rpt

write_db $layout_dir/3_cts.odb
write_def $layout_dir/3_cts.def

# reports
estimate_parasitics -placement
define_path_groups
report_path_groups $layout_dir/cts_timing.rpt {ss ff}
report_design_figures $layout_dir/cts_figures.rpt
report_clock_latency -digits 1 > $layout_dir/cts_clock.rpt
foreach corner {ss ff} {
  report_clock_skew -corner $corner -digits 1 >> $layout_dir/cts_clock.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $layout_dir/cts_clock.rpt
}
report_checks -group_path_count 3 -path_delay max -fields {slew cap fanout} -digits 1 \
  > $layout_dir/cts_paths_max.rpt
report_checks -group_path_count 3 -path_delay min -digits 1 > $layout_dir/cts_paths_min.rpt
