source flow/settings.tcl
source flow/report.tcl

set start_odb $::env(ECO1_START)
set eco1_place_density 0.70
set eco1_setup_margin 35
# most new registers that one leaf net of the clock tree takes
set eco1_leaf_new_sinks 2
set start_chains $::env(ECO1_START_CHAINS)
set patch_script $::env(ECO1_PATCH)

read_corner_libraries 1
read_db $start_odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_flow_constraints $sdc_file
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
define_path_groups
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# pins of each net with their places, to find the nets that the patch touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend places "[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# the start
remove_fillers
set standing [dict create]
set standing_places [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
  dict set standing_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# every standing cell that is still there must stand where it stood
proc check_standing_places {block places} {
  set moved 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place} {
      incr moved
    }
  }
  if {$moved} {
    error "eco1: $moved standing cells moved"
  }
}
set before [net_pins $block]
puts "eco1: start with [dict size $standing] cells"

global_route -start_incremental

# the patch
# The generated script adds the new logic and registers and moves the pins of the changed
# state onto it, by the names that synthesis gave.
source $patch_script
puts "eco1: [llength $eco_new_cells] cells and [llength $eco_new_registers] registers added"

# dead logic
# A cell whose outputs drive nothing goes, and so in turn do the cells that fed only it.
# Registers, clock gates, macros and ports stay.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set candidates [$block getInsts]
while {[llength $candidates] > 0} {
  set next {}
  foreach inst $candidates {
    if {[catch {$inst getMaster} master]} {
      continue
    }
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] \
        || [is_physical $master] || ![drives_nothing $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    }
  }
  set candidates [lsort -unique $next]
}
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco1: [llength $removed] dead cells and $empty empty nets removed"
set out [open $layout_dir/eco1_removed.txt w]
puts $out [join [lsort $removed] \n]
close $out

# first places of the new cells
# Each new cell starts at the mean place of the cells it connects to, over nets of up to
# 32 pins, repeated so that chains of new cells settle between their placed ends. Detailed
# placement then finds each a legal site with every standing cell locked.
# patch cells that the sweep took, because the outputs they were copied for are read elsewhere
set kept_cells {}
foreach inst $eco_new_cells {
  if {![catch {$inst getName}]} {
    lappend kept_cells $inst
  }
}
puts "eco1: [expr {[llength $eco_new_cells] - [llength $kept_cells]}] patch cells swept with the dead logic"
set eco_new_cells $kept_cells
set new_insts [concat $eco_new_cells $eco_new_registers]
set place_of [dict create]
foreach inst $new_insts {
  set box [$block getCoreArea]
  dict set place_of [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $place_of $name]} {
          lassign [dict get $place_of $name] x y known
          if {!$known} {
            continue
          }
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place_of [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] 1]
    }
  }
}
set unplaced 0
foreach inst $new_insts {
  lassign [dict get $place_of [$inst getName]] x y known
  if {!$known} {
    incr unplaced
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco1: [llength $new_insts] new cells placed at their neighbours' mean, $unplaced with no placed neighbour"

# The global placer then moves only the new cells, from those places, for short wires
# and room where the standing cells leave it.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
global_placement -incremental -density $eco1_place_density -skip_io
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
  lassign [dict get $place_of [$inst getName]] x y known
  lassign [$inst getLocation] lx ly
  set moved [expr {$moved + abs($lx - $x) + abs($ly - $y)}]
}
puts [format "eco1: legalization moved the new cells by %.2f um on average" \
  [expr {double($moved) / $units / max(1, [llength $new_insts])}]]

# clock of the new registers
# Each new register takes the leaf net of the nearest standing register on an ungated leaf
# of the same clock (buffers alone between the leaf and the clock port) whose leaf has
# taken fewer than eco1_leaf_new_sinks new registers, so the new sinks spread over the
# leaves of the tree. With the nearest register of the allocator alone, 91 new registers
# sat on 11 leaves, and 60 clock pins there read 66.2 ps of slew at TT against the limit of
# 60 ps.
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
set leaf_registers {}
foreach inst [$block getInsts] {
  if {![dict exists $standing [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set root [clock_root [$clock_pin getNet]]
  if {$root ne {}} {
    lassign [$inst getLocation] px py
    lappend leaf_registers [list [$inst getName] $px $py [[$clock_pin getNet] getName] $root]
  }
}
set retimed_leaves [dict create]
foreach inst $eco_new_registers {
  lassign [$inst getLocation] x y
  set roots {}
  foreach name [dict get $eco_clock_peers [$inst getName]] {
    set root [clock_root [[[$block findInst $name] findITerm CLK] getNet]]
    if {$root ne {}} {
      lappend roots $root
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "eco1: the registers of the module of [$inst getName] sit on ungated leaves of [llength $roots] clocks"
  }
  set candidates {}
  foreach entry $leaf_registers {
    lassign $entry name px py net root
    if {$root eq [lindex $roots 0]} {
      lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $name $net]
    }
  }
  set leaf {}
  foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
    set net [lindex $candidate 2]
    if {![dict exists $retimed_leaves $net] || [dict get $retimed_leaves $net] < $eco1_leaf_new_sinks} {
      set leaf [$block findNet $net]
      break
    }
  }
  if {$leaf eq {}} {
    error "eco1: no ungated leaf of the same clock near [$inst getName] with room for a new register"
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  dict incr retimed_leaves [$leaf getName]
}
puts "eco1: [llength $eco_new_registers] new registers on [dict size $retimed_leaves] leaf nets of the clock tree"

# scan
# New registers go into the chains in pairs, after the chain flop nearest each pair, so
# every chain keeps the parity of its length and its output inverter.
proc read_chains {file} {
  set chains [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 5} {
      continue
    }
    lassign $line chain position name domain inverted
    dict lappend chains $chain [list [string map {\\[ [ \\] ]} $name] $domain]
  }
  close $handle
  return $chains
}

set chains [read_chains $start_chains]
set registers [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $eco_new_registers]
# With an odd count, the last register ends the chain with an output inverter, which
# then goes, so that chain too passes its input unchanged.
set single {}
if {[llength $registers] % 2} {
  set single [lindex $registers end]
  set registers [lrange $registers 0 end-1]
}
set pairs 0
for {set i 0} {$i < [llength $registers]} {incr i 2} {
  set first [lindex $registers $i]
  set second [lindex $registers [expr {$i + 1}]]
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  set best {}
  set best_distance {}
  dict for {chain members} $chains {
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
      lassign [lindex $members $k] name domain
      if {$domain ne "clk"} {
        continue
      }
      lassign [[$block findInst $name] getLocation] x y
      set distance [expr {abs($x - ($x1 + $x2) / 2) + abs($y - ($y1 + $y2) / 2)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $chain $k]
        set best_distance $distance
      }
    }
  }
  lassign $best chain k
  set members [dict get $chains $chain]
  set successor [$block findInst [lindex [lindex $members [expr {$k + 1}]] 0]]
  set scan_net [[$successor findITerm SI] getNet]
  [$first findITerm SI] connect $scan_net
  [$second findITerm SI] connect [[$first findITerm QN] getNet]
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect [[$second findITerm QN] getNet]
  set members [linsert $members [expr {$k + 1}] [list [string map {\\[ [ \\] ]} [$first getName]] clk] \
    [list [string map {\\[ [ \\] ]} [$second getName]] clk]]
  dict set chains $chain $members
  incr pairs
}
set flipped {}
if {$single ne {}} {
  set inverter {}
  dict for {chain members} $chains {
    set candidate [$block findInst "scan_out_inverter_$chain"]
    if {$candidate ne "NULL" && [dict get [read_chains $start_chains] $chain] ne {} && $inverter eq {}} {
      lassign [lindex $members 0] first_name first_domain
      if {$first_domain eq "clk"} {
        set inverter $candidate
        set flipped $chain
      }
    }
  }
  if {$inverter eq {}} {
    error "eco1: no clk chain ends in an output inverter for the odd new register"
  }
  set tail_net [[$inverter findITerm A] getNet]
  set port_net [[$inverter findITerm Y] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set bterms [$port_net getBTerms]
  [$single findITerm SI] connect $tail_net
  odb::dbInst_destroy $inverter
  set single_net [[$single findITerm QN] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $single_net
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $single_net
  }
  odb::dbNet_destroy $port_net
  dict lappend chains $flipped [list [string map {\\[ [ \\] ]} [$single getName]] clk]
  puts "eco1: [$single getName] ends chain $flipped in place of its output inverter"
}

set out [open $layout_dir/scan_chains.txt w]
puts $out "# chain position instance domain inverted_at_scan_out"
set original [read_chains $start_chains]
dict for {chain members} $chains {
  set length [llength $members]
  set output_inverter [expr {[llength [dict get $original $chain]] % 2}]
  if {$chain eq $flipped} {
    set output_inverter 0
  }
  for {set i 0} {$i < $length} {incr i} {
    lassign [lindex $members $i] name domain
    set inverted [expr {($length - 1 - $i + $output_inverter) % 2}]
    puts $out "$chain $i [string map {[ \\[ ] \\]} $name] $domain $inverted"
  }
}
close $out
puts "eco1: $pairs pairs of new registers stitched into the chains"

# standing cells keep their size through the repairs, so that none of them moves
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# global route of the touched nets
proc reroute_touched {block before} {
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
  return $touched
}

# The patch lies where the allocator's wires are densest, and incremental routing there
# left overflow that detailed routing could not clear (runs/eco1.rst). With
# ECO1_FULL_ROUTE set, every signal wire is routed again from a global route of the
# whole block, and the supply layers stay as they are.
set touched [reroute_touched $block $before]
global_route -end_incremental -congestion_report_file $layout_dir/eco1_congestion.rpt
puts "eco1: $touched nets routed again"
set full_route [expr {[info exists ::env(ECO1_FULL_ROUTE)] && $::env(ECO1_FULL_ROUTE)}]
if {$full_route} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $layout_dir/eco1_congestion_full.rpt -verbose
  puts "eco1: every signal net routed again"
}
estimate_parasitics -global_routing
report_path_groups $layout_dir/eco1_global_timing.rpt {ss tt ff}
report_checks -path_group allocator_loop -path_delay max -corner ss -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $layout_dir/eco1_global_loop_paths.rpt
set new_cell_names [lmap inst $new_insts {$inst getName}]
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 \
  -through [get_pins -of_objects [get_cells $new_cell_names]] > $layout_dir/eco1_global_hold_paths.rpt
write_db $layout_dir/4_global_route.odb

# repair on global routes
# The patch comes unsized from synthesis and every standing cell keeps its size. The
# repairs take no SLVT cell at first, and give slack above the ECO's margin back for
# leakage; only a last pass of threshold swaps may take SLVT, on what still misses. The
# threshold budget after the timing ECO stage (flow/eco1_slvt.tcl) gives back the rest.
# Standing cells are locked through the repairs too, since hold repair otherwise moves
# cells aside in packed rows to make room for its buffers.
set before_repair [net_pins $block]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
set_dont_use [concat $dont_use_cells {*_ASAP7_75t_SL}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco1_setup_margin {*}$eco_repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_options {*}$hold_repair_options
repair_timing -recover_power 100 -setup_margin $eco1_setup_margin
set_dont_use $dont_use_cells
repair_timing -setup -sequence vt_swap -setup_margin $eco1_setup_margin

report_design_figures $layout_dir/eco1_global_repair_figures.rpt
detailed_placement
set touched [reroute_touched $block $before_repair]
global_route -end_incremental -congestion_report_file $layout_dir/eco1_congestion_repair.rpt
puts "eco1: repair on global routes, $touched nets routed again"
estimate_parasitics -global_routing
report_path_groups $layout_dir/eco1_global_repair_timing.rpt {ss tt ff}

# detailed route and fill
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $layout_dir/eco1_route_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $layout_dir/eco1_check_placement.rpt

# The timing ECO stage that follows pads hold ends at the standing registers, which a
# cell kept whole refuses, so the standing registers are let go again. Every other
# standing cell keeps its size, and every standing cell stays locked in its place, so
# that the repairs of that stage move none of them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
  }
}

check_standing_places $block $standing_places
write_db $layout_dir/4_route.odb
write_def $layout_dir/4_route.def
write_verilog -remove_cells $filler_cells $layout_dir/4_route.v
