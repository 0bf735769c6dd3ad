source flow/settings.tcl
source flow/report.tcl

# Port registers of the functional ECO of release 1.3
# A new register takes the leaf of the nearest standing register (flow/eco1.tcl), and the
# odd one of them ends a scan chain in place of its output inverter, so it drives a scan
# output. Its nearest standing register may hang on a net of the trunk that the input
# registers share, whose clock comes early, while a register on a port path must be
# clocked within 5% of the period of the mean arrival of clk at its registers. On the
# routed layout, each ungated register on a port path whose arrival at SS, TT or FF (midway
# between early and late) lies further than that limit from the mean takes instead the
# nearest ungated leaf net (a net of the clock, behind buffers alone, that drives register
# clock pins alone) whose arrival lies within the aim at every corner. Only the two clock nets change: no cell moves, and the other
# wires stay.
# 5% of the 909 ps period is 45.45 ps; the aim leaves room for the rerouted leaf.
set eco1_port_limit 45.45
set eco1_port_aim 30
# leaf nets tried, nearest first
set eco1_port_candidates 40

set stage_dir $::env(ECO1_SLVT_DIR)

read_corner_libraries 1
read_db $stage_dir/final.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_flow_constraints $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
define_path_groups
set block [ord::get_db_block]
set corners [dict keys $::corner_libraries]

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc extract_all {spef} {
  extract_for_timing $spef
}
extract_all $layout_dir/port_before.spef

# rising clock arrival at a clock pin, [early late] in ps, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco1_port: no rising arrival of clk at [get_full_name $pin] at $corner"
  }
  list $early $late
}

# the register of each port of clk, from the worst path through the port
set port_registers [dict create]
foreach port [all_inputs] {
  set path [find_timing_paths -from $port -path_delay max]
  if {$path ne "" && [get_name [get_property $path startpoint_clock]] eq "clk"} {
    set pin [get_property $path endpoint]
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach port [all_outputs] {
  set path [find_timing_paths -to $port -path_delay max]
  if {$path ne "" && [get_name [get_property $path endpoint_clock]] eq "clk"} {
    set pin [get_property $path startpoint]
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
set register_clock_pins {}
dict for {name unused} $port_registers {
  set clock_pin [get_pins -quiet -of_objects [get_cells [escaped $name]] -filter "is_clock == true"]
  if {[llength $clock_pin] == 1} {
    lappend register_clock_pins $name $clock_pin
  }
}

# the mean arrival of clk at its registers, by the helper that the constraints source
proc port_means {corners} {
  set means [dict create]
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}
set means [port_means $corners]
puts "eco1_port: [expr {[llength $register_clock_pins] / 2}] port registers of clk, mean arrival of clk\
  [join [lmap corner $corners {format "%s %.1f ps" $corner [dict get $means $corner]}] {, }]"

proc worst_offset {pin corners means} {
  set worst 0.0
  foreach corner $corners {
    lassign [clock_arrival $pin $corner] early late
    set offset [expr {abs(($early + $late) / 2 - [dict get $means $corner])}]
    if {$offset > $worst} {
      set worst $offset
    }
  }
  return $worst
}

# registers on port paths whose clock lies beyond the limit
# Clock gates are no sinks of the tree and are left out, as the mean leaves them out.
set misses {}
foreach {name pin} $register_clock_pins {
  set inst [$block findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set offset [worst_offset $pin $corners $means]
  if {$offset > $eco1_port_limit} {
    puts [format "eco1_port: port register %s, %.1f ps from the mean" $name $offset]
    lappend misses $inst
  }
}

# the port behind a clock net when buffers alone lie between them, else {}
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  set root {}
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  dict set clock_roots $start $root
  return $root
}

# leaf nets of clk: clock nets behind buffers alone from the port clk (no clock gate) that
# feed register clock pins alone
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] \
                && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    } else {
      set leaf 0
    }
  }
  if {$leaf && $driver ne {} && [string match BUF* [[$driver getMaster] getName]] && [llength $sinks] > 0
      && [clock_root $net] eq "clk"} {
    lappend leaves [list $net [lindex $sinks 0]]
  }
}

set moves {}
foreach inst $misses {
  lassign [$inst getLocation] x y
  set own [[$inst findITerm CLK] getNet]
  if {[clock_root $own] ne "clk"} {
    error "eco1_port: [$inst getName] is clocked through a gate, and only an ungated register may change leaf"
  }
  set distances {}
  foreach entry $leaves {
    lassign $entry net sink
    if {$net eq $own} {
      continue
    }
    lassign [[$sink getInst] getLocation] sx sy
    lappend distances [list [expr {abs($sx - $x) + abs($sy - $y)}] [$net getName] $sink]
  }
  set target {}
  foreach entry [lrange [lsort -integer -index 0 [lsort -index 1 $distances]] 0 [expr {$eco1_port_candidates - 1}]] {
    lassign $entry distance net_name sink
    set pin [get_pins [escaped [[$sink getInst] getName]]/CLK]
    if {[worst_offset $pin $corners $means] <= $eco1_port_aim} {
      set target [$block findNet $net_name]
      break
    }
  }
  if {$target eq {}} {
    error "eco1_port: none of the $eco1_port_candidates leaf nets nearest [$inst getName] is clocked within $eco1_port_aim ps of the port mean"
  }
  lappend moves $inst $own $target
  puts [format "eco1_port: %s moves from clock net %s to leaf %s, %.2f um away" [$inst getName] \
    [$own getName] [$target getName] [expr {double([lindex $entry 0]) / [$block getDbUnitsPerMicron]}]]
}

if {[llength $moves] > 0} {
  global_route -start_incremental
  set touched {}
  foreach {inst own target} $moves {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $target
    dict set touched [$own getName] $own
    dict set touched [$target getName] $target
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $layout_dir/port_congestion.rpt
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/port_drc.rpt -verbose 1
  global_connect
  extract_all $layout_dir/port_after.spef
  set means [port_means $corners]
  foreach {inst own target} $moves {
    set offset [worst_offset [get_pins [escaped [$inst getName]]/CLK] $corners $means]
    puts [format "eco1_port: %s now %.1f ps from the mean" [$inst getName] $offset]
    if {$offset > $eco1_port_aim} {
      error "eco1_port: [$inst getName] still misses the aim of $eco1_port_aim ps after routing"
    }
  }
}
puts "eco1_port: [expr {[llength $moves] / 3}] registers moved to another leaf;\
  setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"

check_placement -verbose -report_file_name $layout_dir/port_check_placement.rpt
drt::check_drc -output_file $layout_dir/final_drc.rpt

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
