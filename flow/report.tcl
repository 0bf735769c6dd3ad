# path groups
# The allocator loop ends in the state that a grant updates: the allocator's
# pointers, the output ports' credit counters and the input ports' queue state.
# The SRAM read starts at the macros, the crossbar ends in the output registers,
# and the port groups hold every path from or to a pin.
proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc define_path_groups {} {
  set loop_state [registers_matching {^u_switch_alloc\.|^u_output_\w+\.(available|in_use|credit_ok)|^u_input_\w+\.(head|head_route|count|occupied|pending|tail|grant_\w+|credit_pointer)\M}]
  set output_registers [registers_matching {^u_output_\w+\.tx_(flit|side|valid|vc|route)}]
  set macros [get_cells -filter "ref_name == $::macro_master" *]
  group_path -name ports_in -from [all_inputs]
  group_path -name ports_out -to [all_outputs]
  group_path -name sram_read -from $macros
  group_path -name allocator_loop -from [all_registers -cells] -to $loop_state
  group_path -name crossbar -from [all_registers -cells] -to $output_registers
}

# slack by group and corner
# Setup and hold of each group at each corner, with the total and the count of
# failing endpoints. A corner given as {} reads the worst over all corners.
proc slack_summary {group delay corner} {
  set scene [expr {$corner eq {} ? {} : [list -corner $corner]}]
  set worst [find_timing_paths -path_group $group -path_delay $delay {*}$scene -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    return {- - -}
  }
  set failing [find_timing_paths -path_group $group -path_delay $delay {*}$scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $total] [llength $failing]]
}

proc report_path_groups {file corners} {
  set report [open $file w]
  puts $report [format "%-6s %-16s %9s %11s %8s %9s %11s %8s" corner group setup_ps tns_ps failing hold_ps \
    hold_tns_ps failing]
  foreach corner $corners {
    foreach group {allocator_loop sram_read crossbar ports_in ports_out clk ring_clk} {
      set line [format "%-6s %-16s" [expr {$corner eq {} ? "-" : $corner}] $group]
      foreach delay {max min} {
        lassign [slack_summary $group $delay $corner] worst total count
        append line [format " %9s %11s %8s" $worst $total $count]
      }
      puts $report $line
    }
  }
  close $report
}

# design figures
# Cell count and area without fill, taps and macros, and the share of each
# threshold flavour.
proc report_design_figures {file} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0
  set area 0.0
  set design_area 0.0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match FILLER* $name]} {
      set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set report [open $file w]
  puts $report [format "cells %d\ncell_area_um2 %.1f\ndesign_area_um2 %.1f" $cells $area $design_area]
  dict for {flavour count} $flavours {
    puts $report [format "share_%s %.2f %%" $flavour [expr {100.0 * $count / $cells}]]
  }
  puts $report "worst_setup_ps [format %.1f [sta::worst_slack -max]]"
  puts $report "worst_hold_ps [format %.1f [sta::worst_slack -min]]"
  puts $report "total_setup_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $report "total_hold_ps [format %.1f [sta::total_negative_slack -min]]"
  close $report
}

# static IR
# Sources are micro-bumps on a 40 um pitch over the block, VDD and VSS alternating,
# each feeding the M9 straps under its pad. The cells' own estimates are scaled to
# the logic power target, each SRAM draws the 1.5 mW that the specification
# assumes, and the supply is the typical one.
proc report_static_ir {prefix} {
  global macro_master logic_power_target_w sram_power_w bump_pitch bump_size supply_voltage_tt ir_drop_limit_pct
  set block [ord::get_db_block]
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
  set ir_report [open $prefix.rpt w]
  puts $ir_report [format "power %.1f mW (logic %.1f mW after scaling by %.2f)" \
    [expr {$total_power * 1e3}] [expr {$logic_power_target_w * 1e3}] $scale]
  set worst_pct 0.0
  foreach net {VDD VSS} {
    set level [expr {$net eq "VDD" ? $supply_voltage_tt : 0.0}]
    set source_file ${prefix}_$net.src
    set out [open $source_file w]
    foreach point [dict get $sources $net] {
      puts $out "[lindex $point 0], [lindex $point 1], $bump_size, $level"
    }
    close $out
    set_pdnsim_net_voltage -net $net -voltage $level
    analyze_power_grid -net $net -vsrc $source_file -voltage_file ${prefix}_$net.csv
    set drop 0.0
    set csv [open ${prefix}_$net.csv]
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
}

# routed parasitics for the timer
# The open extractor runs in a process of its own on the DEF of the design as it
# stands, and its SPEF replaces every net's parasitics.
proc extract_for_timing {spef} {
  global tech_lef cell_lefs macro_lef cut_resistance extraction_rules extraction_command
  set stem [file rootname $spef]_extract
  write_def $stem.def
  set script [open $stem.tcl w]
  puts $script "read_lef $tech_lef"
  foreach lef [concat $cell_lefs [list $macro_lef]] {
    puts $script "read_lef $lef"
  }
  puts $script "read_def $stem.def"
  foreach {layer ohms} $cut_resistance {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $extraction_rules"
  puts $script "write_spef $spef"
  close $script
  file delete $spef
  exec {*}$extraction_command $stem.tcl > $stem.log 2>@1
  if {![file exists $spef]} {
    error "extraction wrote no $spef, see $stem.log"
  }
  file delete $stem.def
  read_spef $spef
}
