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
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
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
  puts $report [format "cells %d\ncell_area_um2 %.1f" $cells $area]
  dict for {flavour count} $flavours {
    puts $report [format "share_%s %.2f %%" $flavour [expr {100.0 * $count / $cells}]]
  }
  puts $report "worst_setup_ps [format %.1f [sta::worst_slack -max]]"
  puts $report "worst_hold_ps [format %.1f [sta::worst_slack -min]]"
  puts $report "total_setup_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $report "total_hold_ps [format %.1f [sta::total_negative_slack -min]]"
  close $report
}
