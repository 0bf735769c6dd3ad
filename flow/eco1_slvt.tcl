source flow/settings.tcl
source flow/report.tcl

# Threshold budget of the functional ECO of release 1.3
# The repairs of the ECO stages take SLVT cells wherever a path misses their margin. On the
# routed and extracted layout, each SLVT cell that the ECO added (a cell that is free to
# change; the standing cells are kept whole) is tried as LVT, from the cell with the most
# slack down, and keeps LVT if the worst path through it then still meets the floor below,
# the setup aim of the timing ECO stage less a little; otherwise it goes back to SLVT. A
# flavour of a master has its footprint and pins, so no cell moves and no wire changes.
set eco1_slvt_floor 34

set stage_dir $::env(ECO1_STAGE_DIR)

read_corner_libraries 1
read_db $stage_dir/final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
extract_for_timing $layout_dir/slvt_before.spef
set ::clock_tree_built 1
read_flow_constraints $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
define_path_groups
set block [ord::get_db_block]
report_path_groups $layout_dir/slvt_before_timing.rpt {ss ff}
report_design_figures $layout_dir/slvt_before_figures.rpt

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_output_slack {inst} {
  set worst {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [escaped [$inst getName]]/[[$iterm getMTerm] getName]] slack_max]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock] \
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [on_clock_net $inst]} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
    continue
  }
  set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  set slack [worst_output_slack $inst]
  if {$lvt ne "NULL" && $slack ne {}} {
    lappend candidates [list $slack [$inst getName] $lvt $master]
  }
}
proc try_flavours {block candidates floor} {
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name slower faster
    set inst [$block findInst $name]
    if {$slack < $floor} {
      incr kept
      continue
    }
    $inst swapMaster $slower
    if {[worst_output_slack $inst] < $floor} {
      $inst swapMaster $faster
      incr kept
    } else {
      incr swapped
    }
  }
  return [list $swapped $kept]
}

lassign [try_flavours $block $candidates $eco1_slvt_floor] swapped kept
puts "eco1_slvt: [llength $candidates] SLVT cells of the ECO tried as LVT: $swapped keep it, $kept stay SLVT"

# The LVT cells that the ECO added are then tried as RVT the same way, for leakage and
# the few percent of internal power that RVT saves.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock] \
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [on_clock_net $inst]} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    continue
  }
  set rvt [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  set slack [worst_output_slack $inst]
  if {$rvt ne "NULL" && $slack ne {}} {
    lappend candidates [list $slack [$inst getName] $rvt $master]
  }
}
lassign [try_flavours $block $candidates $eco1_slvt_floor] swapped kept
puts "eco1_slvt: [llength $candidates] LVT cells of the ECO tried as RVT: $swapped keep it, $kept stay LVT"
puts "eco1_slvt: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_cells $layout_dir/final.v

# final reports, as the timing ECO stage writes them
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
