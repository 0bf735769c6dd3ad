source flow/settings.tcl

# inputs
set corner $::env(CLOCK_REPORT_CORNER)
if {$corner ni {SS TT FF}} {
  error "clock report: corner '$corner' is not one of SS, TT, FF"
}
set odb_file $::env(CLOCK_REPORT_ODB)
set spef_file [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set report_file $::env(CLOCK_REPORT_FILE)
foreach file [concat [list $odb_file] $spef_file] {
  if {![file readable $file]} {
    error "clock report: cannot read $file"
  }
}
foreach liberty $liberty_files {
  set name [file tail $liberty]
  if {$name ne "$macro_master.lib" && ![string match *_${corner}_* $name]} {
    error "clock report: $name is no $corner library"
  }
}

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $odb_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Without a SPEF the placed wires are estimated, so that a 3_cts.odb can be
# judged before it is routed.
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# tree walk
# Every load of a clock net is a stage (buffer, inverter or clock gate), a
# register clock pin or an SRAM clock pin. Anything else is counted and named.
proc location {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc net_loads {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc walk_tree {clock_name} {
  set port [get_ports $clock_name]
  set frontier [list [list [get_nets -of_objects $port] port 0]]
  set stages {}
  set sinks {}
  set others {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net parent depth
      foreach pin [net_loads $net] {
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
          lappend sinks [list $pin sram $parent $depth]
        } elseif {[regexp {^ICG} $master_name] && [get_name $pin] eq "CLK"} {
          set output [get_pins -of_objects $inst -filter "direction == output"]
          dict set stages $inst [list gate $master_name $parent $depth $pin $output]
          lappend next [list [get_nets -of_objects $output] $inst [expr {$depth + 1}]]
        } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
          set kind [expr {[$cell is_inverter] ? "inverter" : "buffer"}]
          set output [get_pins -of_objects $inst -filter "direction == output"]
          dict set stages $inst [list $kind $master_name $parent $depth $pin $output]
          lappend next [list [get_nets -of_objects $output] $inst [expr {$depth + 1}]]
        } elseif {[get_property $pin is_register_clock]} {
          lappend sinks [list $pin register $parent $depth]
        } else {
          lappend others [get_full_name $pin]
        }
      }
    }
    set frontier $next
  }
  list $stages $sinks $others
}

# rise at the sink, so each stage is read at the edge that leads to it
proc stage_chain {stages parent} {
  set chain {}
  while {$parent ne "port"} {
    set chain [linsert $chain 0 $parent]
    set parent [lindex [dict get $stages $parent] 2]
  }
  return $chain
}

proc arrival {pin edge} {
  get_property $pin arrival_max_$edge
}

proc slew {pin edge} {
  get_property $pin slew_max_$edge
}

proc net_load {net} {
  expr {[$net capacitance [sta::cmd_corner] max] * 1e15}
}

set clock_names {clk ring_clk}
foreach clock_name $clock_names {
  set tree($clock_name) [walk_tree $clock_name]
}

# port registers
# A register counts when an input port reaches its data pins, or when it reaches
# an output port, through logic only. Ports that the constraints hold constant
# (scan_en) and the clock ports are left out, and so are the clock gates and the
# SRAMs that the same walk meets.
proc is_register {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  expr {![$master isBlock] && ![regexp {^ICG} [$master getName]]}
}

set data_inputs {}
foreach port [all_inputs] {
  set port_pin [[sta::top_instance] find_pin [get_full_name $port]]
  if {[get_full_name $port] in $clock_names || [sta::pin_sim_logic_value $port_pin] in {0 1}} {
    continue
  }
  lappend data_inputs $port
}
set port_registers {}
set input_registers {}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
  if {[$pin is_top_level_port] || ![is_register [$pin instance]]} {
    continue
  }
  foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"] {
    dict set port_registers $clock_pin 1
    dict set input_registers $clock_pin 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if {![$pin is_top_level_port] && [get_property $pin is_register_clock] && [is_register [$pin instance]]} {
    dict set port_registers $pin 1
  }
}

# SRAM side with the derates of the constraints, as sign-off times it
set macros [get_cells -filter "ref_name == $macro_master" *]
set sram_groups {
  wdata_in {write data} waddr_in {write address} wen_in {write enable} wmask_in {write mask}
  raddr_in {read address} ren_in {read enable}
}
proc worst_of {pins side} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {abs($slack) > 1e6} {
      continue
    }
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

set sram_pins {}
set read_data {}
foreach pin [get_pins -of_objects $macros] {
  set base [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
  if {$base eq "rdata_out"} {
    lappend read_data $pin
  }
  dict lappend sram_pins $base $pin
}
set sram_lines {}
dict for {base label} $sram_groups {
  if {![dict exists $sram_pins $base]} {
    error "clock report: no SRAM pin $base"
  }
  set pins [dict get $sram_pins $base]
  lappend sram_lines [list $label [llength $pins] [worst_of $pins max] [worst_of $pins min]]
}
# The gate ahead of each SRAM clock pin is checked on its enable, which an
# earlier SRAM clock tightens as much as the write pins.
foreach {label port} {{write clock gate enable} wclk {read clock gate enable} rclk} {
  set enables {}
  foreach pin [dict get $sram_pins $port] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [$driver instance]
    if {![regexp {^ICG} [[[sta::sta_to_db_inst $gate] getMaster] getName]]} {
      error "clock report: [get_full_name $pin] has no clock gate of its own"
    }
    lappend enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
  lappend sram_lines [list $label [llength $enables] [worst_of $enables max] [worst_of $enables min]]
}

set read_capture {}
foreach pin [get_fanout -from $read_data -flat -endpoints_only] {
  if {![$pin is_top_level_port] && [is_register [$pin instance]]} {
    lappend read_capture $pin
  }
}
lappend sram_lines [list {read data capture} [llength $read_capture] [worst_of $read_capture max] \
  [worst_of $read_capture min]]

proc sink_pins {clock_name} {
  lmap sink [lindex $::tree($clock_name) 1] { lindex $sink 0 }
}
foreach clock_name $clock_names {
  set late {}
  set early {}
  foreach pin [sink_pins $clock_name] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set derated($clock_name) [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# everything below without derates
unset_timing_derate

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc port_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 - - - -}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $count $low $high [expr {$total / $count}] [expr {$high - $low}]
}

proc fmt {value {digits 1}} {
  if {[string is double -strict $value]} {
    return [format %.${digits}f $value]
  }
  return [expr {$value eq "" ? "-" : $value}]
}

proc compare_names {first second} {
  string compare [get_full_name $first] [get_full_name $second]
}

# stage table from the clock pin to one sink, read at the edges that give a
# rising edge at the sink
proc stage_table {clock_name stages sink_pin parent} {
  set chain [stage_chain $stages $parent]
  set edge rise
  set edges {}
  foreach inst [lreverse $chain] {
    lassign [dict get $stages $inst] kind
    set out_edge $edge
    if {$kind eq "inverter"} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set edges [linsert $edges 0 [list $edge $out_edge]]
  }
  set port [get_ports $clock_name]
  set port_net [get_nets -of_objects $port]
  set next_in [expr {[llength $chain] ? [lindex [dict get $stages [lindex $chain 0]] 4] : $sink_pin}]
  set next_edge [expr {[llength $chain] ? [lindex $edges 0 0] : "rise"}]
  set lines {}
  lappend lines [format "  %-3s %-62s %-22s %-15s %6s %7s %7s %7s %7s %8s  %s" \
    stage cell type location fanout load_fF slew_in cell wire arrival note]
  lassign [port_location $clock_name] x y
  set wire [expr {[arrival $next_in $next_edge] - [arrival $port $edge]}]
  lappend lines [format "  %-3s %-62s %-22s %-15s %6d %7.2f %7.1f %7s %7.1f %8.1f  %s" 0 $clock_name port \
    [format "%.1f,%.1f" $x $y] [llength [net_loads $port_net]] [net_load $port_net] [slew $port $edge] - $wire \
    [arrival $port $edge] "pin to root"]
  set stage 0
  foreach inst $chain edge_pair $edges {
    incr stage
    lassign [dict get $stages $inst] kind master parent depth input output
    lassign $edge_pair in_edge out_edge
    set net [get_nets -of_objects $output]
    set loads [net_loads $net]
    if {$stage < [llength $chain]} {
      set next_inst [lindex $chain $stage]
      set next_in [lindex [dict get $stages $next_inst] 4]
      set next_edge [lindex $edges $stage 0]
      set note [expr {$kind eq "gate" ? "clock gate" : ""}]
    } else {
      set next_in $sink_pin
      set next_edge rise
      set note [expr {$kind eq "gate" ? "clock gate, leaf net" : "leaf net"}]
    }
    set cell_delay [expr {[arrival $output $out_edge] - [arrival $input $in_edge]}]
    set wire [expr {[arrival $next_in $next_edge] - [arrival $output $out_edge]}]
    lassign [location $inst] x y
    lappend lines [format "  %-3d %-62s %-22s %-15s %6d %7.2f %7.1f %7.1f %7.1f %8.1f  %s" $stage [get_full_name $inst] \
      $master [format "%.1f,%.1f" $x $y] [llength $loads] [net_load $net] [slew $input $in_edge] $cell_delay $wire \
      [arrival $output $out_edge] $note]
  }
  lassign [pin_location $sink_pin] x y
  lappend lines [format "  %-3s %-62s %-22s %-15s %6s %7s %7.1f %7s %7s %8.1f  %s" sink [get_full_name $sink_pin] \
    [[[$sink_pin instance] cell] name] [format "%.1f,%.1f" $x $y] - - [slew $sink_pin rise] - - \
    [arrival $sink_pin rise] "[llength $chain] cells"]
  return $lines
}

set out {}
lappend out "clock tree of $design, corner $corner"
lappend out "layout       $odb_file"
lappend out "parasitics   $parasitics"
lappend out "constraints  $sdc_file, propagated clocks"
lappend out "times in ps at the rising edge of the sink, late analysis, derates of the constraints removed unless noted"
lappend out ""

foreach clock_name $clock_names {
  lassign $tree($clock_name) stages sinks others
  set arrivals {}
  set gate_of {}
  dict for {inst stage} $stages {
    lassign $stage kind master parent
    if {$kind eq "gate"} {
      dict set gate_of $inst $inst
    } elseif {$parent ne "port"} {
      dict set gate_of $inst [dict get $gate_of $parent]
    } else {
      dict set gate_of $inst ""
    }
  }

  # sinks
  set by_kind {register {} sram {} port {} input {}}
  set by_kind_early {register {} sram {} port {} input {}}
  set slew_worst {0 -}
  set depth_count {}
  set gate_sinks {}
  foreach sink $sinks {
    lassign $sink pin kind parent depth
    set time [arrival $pin rise]
    dict set arrivals $pin $time
    set early [get_property $pin arrival_min_rise]
    dict lappend by_kind $kind $time
    dict lappend by_kind_early $kind $early
    if {[dict exists $port_registers $pin]} {
      dict lappend by_kind port $time
      dict lappend by_kind_early port $early
    }
    if {[dict exists $input_registers $pin]} {
      dict lappend by_kind input $time
      dict lappend by_kind_early input $early
    }
    set worst_slew [expr {max([slew $pin rise], [slew $pin fall])}]
    if {$worst_slew > [lindex $slew_worst 0]} {
      set slew_worst [list $worst_slew [get_full_name $pin]]
    }
    set gate [expr {$parent eq "port" ? "" : [dict get $gate_of $parent]}]
    set gated [expr {$gate ne ""}]
    dict update depth_count $depth counts {
      if {![info exists counts]} {
        set counts {0 0 0 0.0}
      }
      lset counts [expr {$kind eq "sram" ? 1 : 0}] [expr {[lindex $counts [expr {$kind eq "sram" ? 1 : 0}]] + 1}]
      lset counts 2 [expr {[lindex $counts 2] + $gated}]
      lset counts 3 [expr {[lindex $counts 3] + $time}]
    }
    if {$gated} {
      dict lappend gate_sinks $gate [list $pin $depth $time]
    }
  }

  lappend out "clock $clock_name"
  lappend out [format "  sinks %d: %d register clock pins, %d SRAM clock pins, %d port registers" [llength $sinks] \
    [llength [dict get $by_kind register]] [llength [dict get $by_kind sram]] [llength [dict get $by_kind port]]]
  if {[llength $others] > 0} {
    lappend out "  other loads of the tree [llength $others]: [join [lrange $others 0 9] {, }]"
  }
  lappend out "  insertion delay of the late analysis, and the earliest of the early one"
  lappend out [format "  %-22s %6s %9s %9s %9s %9s %11s" "" count earliest latest mean spread early_min]
  foreach {kind label} {register "register clock pins" sram "SRAM clock pins" port "port registers" \
      input "input registers"} {
    lassign [statistics [dict get $by_kind $kind]] count low high mean spread
    set early_low [lindex [statistics [dict get $by_kind_early $kind]] 1]
    lappend out [format "  %-22s %6d %9s %9s %9s %9s %11s" $label $count [fmt $low] [fmt $high] [fmt $mean] \
      [fmt $spread] [fmt $early_low]]
  }
  if {[llength [dict get $by_kind input]] > 0} {
    set offset [expr {[lindex [statistics [dict get $by_kind input]] 3] - [lindex [statistics [dict get $by_kind register]] 3]}]
    lappend out [format "  input registers against the mean of the register clock pins: %+.1f" $offset]
  }
  lassign $derated($clock_name) low high
  lappend out [format "  with derates: earliest %.1f (early), latest %.1f (late)" $low $high]
  lappend out [format "  largest clock pin slew %.1f at %s" {*}$slew_worst]

  set buffer_cells {}
  set gate_cells {}
  dict for {inst stage} $stages {
    lassign $stage kind master
    if {$kind eq "gate"} {
      dict incr gate_cells $master
    } else {
      dict incr buffer_cells "$master ($kind)"
    }
  }
  lappend out "  buffers and inverters by cell:"
  foreach name [lsort [dict keys $buffer_cells]] {
    lappend out [format "    %-36s %5d" $name [dict get $buffer_cells $name]]
  }
  lappend out "  clock gates by cell:"
  foreach name [lsort [dict keys $gate_cells]] {
    lappend out [format "    %-36s %5d" $name [dict get $gate_cells $name]]
  }
  lappend out "  tree depth, cells from the clock pin to the sink:"
  lappend out [format "    %5s %9s %9s %9s %12s" depth registers sram gated mean_arrival]
  foreach depth [lsort -integer [dict keys $depth_count]] {
    lassign [dict get $depth_count $depth] registers srams gated total
    lappend out [format "    %5d %9d %9d %9d %12.1f" $depth $registers $srams $gated [expr {$total / ($registers + $srams)}]]
  }

  # paths
  set latest {}
  set earliest {}
  set sram_latest {}
  set port_mean [lindex [statistics [dict get $by_kind port]] 3]
  set port_nearest {}
  foreach sink $sinks {
    lassign $sink pin kind parent
    set time [dict get $arrivals $pin]
    if {$latest eq {} || $time > [lindex $latest 0]} {
      set latest [list $time $pin $parent]
    }
    if {$earliest eq {} || $time < [lindex $earliest 0]} {
      set earliest [list $time $pin $parent]
    }
    if {$kind eq "sram" && ($sram_latest eq {} || $time > [lindex $sram_latest 0])} {
      set sram_latest [list $time $pin $parent]
    }
    if {[dict exists $port_registers $pin]} {
      set off [expr {abs($time - $port_mean)}]
      if {$port_nearest eq {} || $off < [lindex $port_nearest 0]} {
        set port_nearest [list $off $pin $parent]
      }
    }
  }
  foreach {label found} [list "latest sink" $latest "earliest sink" $earliest \
    "port register nearest the port mean" $port_nearest "latest SRAM clock pin" $sram_latest] {
    if {$found eq {}} {
      lappend out "" "  path to the $label: none"
      continue
    }
    lassign $found - pin parent
    lappend out "" "  path to the $label, [get_full_name $pin]"
    lappend out {*}[stage_table $clock_name $stages $pin $parent]
  }

  # clock gates
  if {[dict size $gate_cells] > 0} {
    lappend out "" "  clock gates (levels: cells ahead of the gate, and cells from the gate's output to its sinks;\
distance: Manhattan, gate to the centroid of its sinks)"
    lappend out [format "    %-64s %-20s %-15s %8s %5s %7s %8s %6s %10s" gate cell location arrival ahead behind \
      distance sinks sink_mean]
    foreach inst [lsort -command compare_names [dict keys $stages]] {
      lassign [dict get $stages $inst] kind master parent depth input
      if {$kind ne "gate"} {
        continue
      }
      set behind {}
      set xs 0.0
      set ys 0.0
      set times {}
      set gated [expr {[dict exists $gate_sinks $inst] ? [dict get $gate_sinks $inst] : {}}]
      foreach item $gated {
        lassign $item pin sink_depth time
        lappend behind [expr {$sink_depth - $depth - 1}]
        lassign [pin_location $pin] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        lappend times $time
      }
      lassign [location $inst] x y
      if {[llength $gated] > 0} {
        set count [llength $gated]
        set distance [format %.1f [expr {abs($x - $xs / $count) + abs($y - $ys / $count)}]]
        set low [tcl::mathfunc::min {*}$behind]
        set high [tcl::mathfunc::max {*}$behind]
        set levels [expr {$low == $high ? $low : "$low-$high"}]
        set mean [fmt [lindex [statistics $times] 3]]
      } else {
        lassign {0 - - -} count distance levels mean
      }
      lappend out [format "    %-64s %-20s %-15s %8.1f %5d %7s %8s %6d %10s" [get_full_name $inst] $master \
        [format "%.1f,%.1f" $x $y] [arrival $input rise] $depth $levels $distance $count $mean]
    }
  }
  lappend out ""
}

lappend out "SRAM pins and the registers that capture read data, with the derates of the constraints"
lappend out [format "  %-20s %6s %9s  %-70s %9s  %s" group pins setup worst_setup_pin hold worst_hold_pin]
foreach line $sram_lines {
  lassign $line label count setup hold
  lappend out [format "  %-20s %6d %9s  %-70s %9s  %s" $label $count [fmt [lindex $setup 0]] [lindex $setup 1] \
    [fmt [lindex $hold 0]] [lindex $hold 1]]
}

set report [open $report_file w]
puts $report [join $out \n]
close $report
puts "clock report: $report_file"
