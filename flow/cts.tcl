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

# copies of the wide clock gates
# A gate that clocks a whole flit register (256 flops) got a tree of three levels
# behind it, and the rest of the tree was delayed to match, while gate copies at every
# leaf made the whole tree above them run every cycle. Each gate's flops are cut into
# leaf clusters, halving along the longer side until a cluster holds few enough flops
# and spans little enough die for one leaf buffer. The clusters are grouped in the same
# way under copies of the gate, each cluster behind a leaf buffer of its own.
proc split_by_place {sinks group_size span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {([llength $sinks] + $group_size - 1) / $group_size}]
  if {$parts <= 1 && $width + $height <= $span} {
    return [list $sinks]
  }
  set parts [expr {max($parts, 2)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut [expr {int(round([llength $sorted] * double($parts / 2) / $parts))}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $group_size $span] \
            [split_by_place [lrange $sorted $cut end] $group_size $span]]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  list [expr {int($sum_x / [llength $points])}] [expr {int($sum_y / [llength $points])}]
}

proc place_cell {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc copy_wide_clock_gates {block group_size span clusters_per_gate buffer_master} {
  set units [[$block getTech] getDbUnitsPerMicron]
  set buffer_cell [[ord::get_db] findMaster $buffer_master]
  set copies 0
  set buffers {}
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$iterm getInst] ne $inst} {
          lassign [[$iterm getInst] getLocation] x y
          lappend sinks [list $iterm $x $y]
        }
      }
    }
    if {[llength $sinks] <= 1 || [llength [$gated_net getBTerms]] > 0} {
      continue
    }
    set clusters [split_by_place $sinks $group_size [expr {$span * $units}]]
    if {$clusters_per_gate > 0} {
      set points [lmap cluster $clusters {list $cluster {*}[centre $cluster]}]
      set groups [split_by_place $points $clusters_per_gate [expr {100000 * $units}]]
    } else {
      set groups [lmap cluster $clusters {list [list $cluster {*}[centre $cluster]]}]
    }
    lappend gates $inst
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set gate $inst
        set net $gated_net
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
        set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect $net
        lappend gates $gate
        incr copies
      }
      place_cell $gate [centre $group]
      set part 0
      foreach point $group {
        set cluster [lindex $point 0]
        if {$clusters_per_gate > 0} {
          set buffer [odb::dbInst_create $block $buffer_cell "[$gate getName]_leaf$part"]
          set leaf_net [odb::dbNet_create $block "[$net getName]_leaf$part"]
          $leaf_net setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $leaf_net
          place_cell $buffer [lrange $point 1 2]
          lappend buffers $buffer
          incr part
        } else {
          set leaf_net $net
        }
        foreach sink $cluster {
          [lindex $sink 0] connect $leaf_net
        }
      }
      incr index
    }
  }
  puts "cts: clock gates over $group_size flops or $span um copied $copies times, [llength $gates] gates with [llength $buffers] leaf buffers"
  return [list $gates $buffers]
}

lassign [copy_wide_clock_gates $block $clock_gate_group_size $clock_gate_group_span $clock_gate_clusters $clock_gate_leaf_buffer] \
  leaf_gates gate_buffers
global_connect
detailed_placement

# gate sizes
# The gates start as the smaller cell and keep their cells and leaf buffers while the
# tree is built, with the tree builder told that they are the tree's leaves. Once it
# stands, a gate whose edge is slower than the aim takes the larger cell, which has
# nearly three times the clock pin load.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

foreach inst $leaf_gates {
  $inst swapMaster [[ord::get_db] findMaster [lindex $clock_gate_masters 0]]
  $inst setDoNotTouch 1
}
foreach inst $gate_buffers {
  $inst setDoNotTouch 1
}
set gated_nets {}
foreach inst [concat $leaf_gates $gate_buffers] {
  lappend gated_nets [escaped [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getName]]
}
{*}$clock_leaf_gate_command [get_cells [lmap inst $leaf_gates {escaped [$inst getName]}]] [get_nets $gated_nets]
detailed_placement

# clock trees
# Each SRAM clock pin hangs alone behind its own clock gate in the wrapper. The
# tree builder balances those gated branches against the registers, so the
# macros are clocked with their registers and stay on the tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
report_cts -out_file $layout_dir/cts_tree.rpt

proc upsize_slow_gates {gates masters slew} {
  estimate_parasitics -placement
  set upsized 0
  foreach inst $gates {
    $inst setDoNotTouch 0
    set pin [get_pins [escaped [$inst getName]]/GCLK]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $masters 1]]
      incr upsized
    }
  }
  puts "cts: $upsized of [llength $gates] leaf gates over $slew ps took [lindex $masters 1]"
}

upsize_slow_gates $leaf_gates $clock_gate_masters $clock_gate_slew
foreach inst $gate_buffers {
  $inst setDoNotTouch 0
}

# earlier input and SRAM write clocks
# Each input register is some 20 ps short of hold at FF, because the derates on its
# whole clock path count against a port path that shares nothing with it. The gates
# of the input flit registers therefore take their clock one buffer level earlier
# than the tree gives it, which keeps them within the port register limit at SS.
# The gates under one branch share a buffer, which stands beside the branch and is
# fed from the net above it, so the tapped net gains one short stub and its other
# sinks keep their clock.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc advance_clock_gates {block gates levels buffer_master prefix} {
  set master [[ord::get_db] findMaster $buffer_master]
  set branches [dict create]
  foreach gate $gates {
    set cell [[clock_driver [[$gate findITerm CLK] getNet]] getInst]
    for {set level 0} {$level < $levels} {incr level} {
      if {![string match BUF* [[$cell getMaster] getName]]} {
        error "cts: [$gate getName] is fed by [$cell getName], not a tree buffer"
      }
      set cell [[clock_driver [[$cell findITerm A] getNet]] getInst]
    }
    if {![string match BUF* [[$cell getMaster] getName]]} {
      error "cts: [$gate getName] is fed by [$cell getName], not a tree buffer"
    }
    dict lappend branches [$cell getName] $gate
  }

  set index 0
  set removed 0
  dict for {branch_name members} $branches {
    set branch [$block findInst $branch_name]
    set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
    set net [odb::dbNet_create $block "${prefix}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$branch findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    lassign [$branch getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
    foreach gate $members {
      set clock_pin [$gate findITerm CLK]
      set old_net [$clock_pin getNet]
      $clock_pin connect $net
      while {[llength [$old_net getITerms]] == 1} {
        set cell [[clock_driver $old_net] getInst]
        set input_net [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $input_net
      }
    }
  }
  puts "cts: [llength $gates] gates moved $levels levels up behind [dict size $branches] buffers ($buffer_master), $removed buffers removed"
}

proc gates_of {block pattern} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc sram_write_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    set gate [[clock_driver [[$inst findITerm wclk] getNet]] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: the write clock of [$inst getName] comes from [$gate getName], not a clock gate"
    }
    lappend gates $gate
  }
  return $gates
}

set input_gates [gates_of $block $input_clock_gates]
set write_gates [sram_write_gates $block]
advance_clock_gates $block $input_gates $input_clock_advance $input_clock_buffer input_clock
# The SRAM write clock gates of each input unit share a buffer that stands beside
# the root buffer and is fed from its output. A write pin then gets its clock about
# two cell levels ahead of the input registers that feed its data, at the cost of
# one short stub on the root net.
proc unit_of {name} {
  lindex [split $name .] 0
}

proc feed_from_root {block gates prefix buffer_master} {
  set master [[ord::get_db] findMaster $buffer_master]
  set root {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq {} || ![string match BUF* [[$root getMaster] getName]]} {
    error "cts: the clock port drives no root buffer"
  }
  set root_net [[$root findITerm Y] getNet]
  set groups [dict create]
  foreach gate $gates {
    dict lappend groups [unit_of [$gate getName]] $gate
  }

  set index 0
  set removed 0
  dict for {unit members} $groups {
    set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
    set net [odb::dbNet_create $block "${prefix}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$root getLocation]
    $buffer setPlacementStatus PLACED
    incr index
    foreach gate $members {
      set clock_pin [$gate findITerm CLK]
      set old_net [$clock_pin getNet]
      $clock_pin connect $net
      while {[llength [$old_net getITerms]] == 1} {
        set cell [[clock_driver $old_net] getInst]
        set input_net [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $input_net
      }
    }
  }
  puts "cts: [llength $gates] SRAM write clock gates behind $index buffers ($buffer_master) on the root net, $removed buffers removed"
}

feed_from_root $block $write_gates sram_write_clock $sram_write_clock_buffer

# faster trunk
# Every sink waits for the tree's upper levels, so their buffers (those that drive
# only other buffers of the tree) take the SLVT flavour. Each sink gains about the same,
# and the 15,844 clock pins are not touched, so skew and SLVT count change little.
proc speed_up_clock_trunk {block flavour keep} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)(L|R)$} $name -> stem] || $inst in $keep} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set trunk 0
      }
    }
    if {$trunk} {
      $inst swapMaster [[ord::get_db] findMaster $stem$flavour]
      incr swapped
    }
  }
  puts "cts: $swapped trunk buffers of the clock trees swapped to flavour $flavour"
}

if {$clock_trunk_flavour ne {}} {
  speed_up_clock_trunk $block $clock_trunk_flavour $gate_buffers
}

# scan order follows the tree
scan_reorder_by_clock $block $layout_dir/scan_chains.txt

# port budgets follow the tree
set ::clock_tree_built 1
read_flow_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_design -slew_margin 10 -cap_margin 10
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
repair_timing -setup -setup_margin $setup_margin
set_dont_use $dont_use_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# threshold voltage back
# Setup repair swaps cells to SLVT for paths that the shorter tree no longer makes
# critical. Slack above the margin is given back for leakage, here and after the
# repair on global routes.
repair_timing -recover_power 100 -setup_margin $recover_power_margin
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
