source flow/settings.tcl
source flow/report.tcl

read_corner_libraries 1
read_db $layout_dir/4_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
extract_for_timing $layout_dir/eco_before.spef

# The constraints are read on the extracted clock tree, as sign-off reads them,
# because the input delays refer to the register nearest the mean clock arrival.
# Read on bare wires, they chose another register, which put hold on the inputs
# at FF 3.7 ps better than sign-off did.
set ::clock_tree_built 1
read_flow_constraints $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
define_path_groups
set block [ord::get_db_block]

# pins of each net with their places, to find the nets that an ECO touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

proc count_limit_violations {} {
  set count 0
  foreach kind {slew capacitance fanout} {
    incr count [sta::max_${kind}_violation_count]
  }
  return $count
}

report_path_groups $layout_dir/eco_before_timing.rpt {ss ff}
set limits_before [count_limit_violations]
puts "eco: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps, $limits_before limit violations"

# hold at every corner
# Hold cells are sized at FF, where hold binds most. The input registers, which the
# tree clocks early on purpose, then keep the least hold at SS and TT as well, and the
# ends under a corner's floor there get one more cell each.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc hold_ends_under {corner floor} {
  with_output_to_variable text [list report_checks -path_delay min -corner $corner -format end \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc hold_floor_ends {floors} {
  set ends {}
  dict for {corner floor} $floors {
    lappend ends {*}[hold_ends_under $corner $floor]
  }
  lsort -unique $ends
}

proc pad_hold_floor_ends {floors cell} {
  set ends [hold_floor_ends $floors]
  foreach pin $ends {
    insert_buffer -buffer_cell $cell -load_pins [get_pins [escaped $pin]] -buffer_name hold
  }
  puts "eco: [llength $ends] ends under the hold floors ($floors) took a $cell each"
}

# Hold is repaired up to the ECO margin, not only to zero, because a die that times
# its routers flat can see hold inside a block a few ps worse than the block alone.
# Setup is repaired up to its own ECO margin, because the slack that routing leaves
# after the power recovery of the earlier stages sits just above the recovery margin
# and sign-off's figure follows it within a fraction of a ps.
set rounds 0
while {$rounds < $eco_rounds && ([sta::worst_slack -max] < $eco_setup_margin \
    || [sta::worst_slack -min] < $eco_hold_margin \
    || [llength [hold_floor_ends $eco_hold_floors]] > 0 \
    || [count_limit_violations] > 0)} {
  incr rounds
  set before [net_pins $block]
  # repairs on extracted wires
  remove_fillers
  set cells_before [llength [$block getInsts]]
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set standing [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_options
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_options {*}$hold_repair_options
  pad_hold_floor_ends $eco_hold_floors $eco_floor_hold_cell

  # Cells that kept their place and master are locked while the new and
  # resized ones are legalized, so no other cell moves.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of touched nets
  set after [net_pins $block]
  set touched 0
  dict for {name places} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: round $rounds, [expr {[llength [$block getInsts]] - $cells_before}] cells added, $touched nets rerouted"
  global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect

  extract_for_timing $layout_dir/eco_round${rounds}.spef
  report_path_groups $layout_dir/eco_round${rounds}_timing.rpt {ss ff}
  puts "eco: after round $rounds setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps,\
    [count_limit_violations] limit violations"
}

check_placement -verbose -report_file_name $layout_dir/eco_check_placement.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $layout_dir/eco_grid_$net.rpt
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
