source flow/settings.tcl
source flow/report.tcl

set start_odb $::env(ECO2_START)
set start_chains $::env(ECO2_START_CHAINS)
set patch_script $::env(ECO2_PATCH)
# the ring clock's paths keep nanoseconds of slack, so this only guards the patch
set eco2_setup_margin 100
set eco2_hold_margin 20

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

# pins of every signal net with their places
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
      lappend places [$bterm getName]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

proc changed_nets {block before} {
  set names {}
  dict for {name places} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
      lappend names $name
    }
  }
  return $names
}

# standing cells
remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [net_pins $block]
puts "eco2: start with [dict size $standing] cells"

# the patch
# The 1.3 stages left their standing cells untouchable, which would refuse the patch's
# pin moves.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
source $patch_script

# scan of the new registers
# Each new register joins the chain of the register whose clock leaf it shares, right
# after it, and takes that register's scan enable net. Every flop ahead of it in the chain
# then sees one more inversion on the way to the scan output.
set chains [dict create]
set input [open $start_chains r]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line chain position name domain inverted
  dict lappend chains $chain [list [string map {\\\[ \[ \\\] \]} $name] $domain $inverted]
}
close $input
foreach inst $eco_new_registers {
  set name [$inst getName]
  set peer_name [lindex [dict get $eco_clock_peers $name] 0]
  set peer [$block findInst $peer_name]
  set found 0
  dict for {chain members} $chains {
    set index [lsearch -exact -index 0 $members $peer_name]
    if {$index < 0} {
      continue
    }
    if {$index == [llength $members] - 1} {
      error "eco2: $peer_name ends chain $chain, which this stage does not extend"
    }
    set next [$block findInst [lindex $members $index+1 0]]
    set peer_output [[$peer findITerm QN] getNet]
    if {[[$next findITerm SI] getNet] ne $peer_output} {
      error "eco2: [$next getName] does not follow $peer_name in chain $chain"
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $peer_output
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
    set updated {}
    for {set i 0} {$i <= $index} {incr i} {
      lassign [lindex $members $i] member domain inverted
      lappend updated [list $member $domain [expr {1 - $inverted}]]
    }
    lassign [lindex $members $index+1] member domain inverted
    lappend updated [list $name $domain [expr {1 - $inverted}]]
    lappend updated {*}[lrange $members $index+1 end]
    dict set chains $chain $updated
    set found 1
    puts "eco2: $name joins chain $chain after $peer_name"
    break
  }
  if {!$found} {
    error "eco2: $peer_name is in no scan chain"
  }
}
set output [open $layout_dir/scan_chains.txt w]
puts $output "# chain position instance domain inverted_at_scan_out"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member name domain inverted
    puts $output "$chain $position [string map {\[ \\\[ \] \\\]} $name] $domain $inverted"
    incr position
  }
}
close $output

set eco_new_cells [concat $eco_new_cells $eco_new_registers]
set patch_nets [changed_nets $block $before]
puts "eco2: [llength $eco_new_cells] cells added; nets touched: [join $patch_nets {, }]"

# placement of the new cells
# Each new cell starts at the mean place of the standing cells on its nets of up to 32
# pins, and of the new cells placed before it; a second pass settles cells that read each
# other. Detailed placement then moves them to the nearest free sites with every standing
# cell locked.
set placed_new [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $eco_new_cells {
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
        if {[lsearch -exact $eco_new_cells $neighbour] >= 0 && ![dict exists $placed_new [$neighbour getName]]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      error "eco2: [$inst getName] has no placed neighbour"
    }
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
}

# The ring node sits among dense logic, where the router made room for a new register by
# moving the wires of ten neighbouring nets. Each new cell therefore goes to the point
# within eco2_search um of its start whose window of eco2_window um meets the fewest
# standing cells (counted by the half-micron bins that they cover), the nearest such point
# first.
set eco2_search 8.0
set eco2_window 4.0
set bin [expr {$units / 2}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_new_cells $inst] >= 0 || [regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= ([$box xMax] - 1) / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= ([$box yMax] - 1) / $bin} {incr by} {
      dict incr occupied "$bx,$by"
    }
  }
}
foreach inst $eco_new_cells {
  lassign [$inst getLocation] start_x start_y
  set reach [expr {int($eco2_search * $units / $bin)}]
  set half [expr {int($eco2_window * $units / $bin / 2)}]
  set best {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $reach} {
        continue
      }
      set cx [expr {$start_x / $bin + $dx}]
      set cy [expr {$start_y / $bin + $dy}]
      set used 0
      for {set wx [expr {$cx - $half}]} {$wx < $cx + $half} {incr wx} {
        for {set wy [expr {$cy - $half}]} {$wy < $cy + $half} {incr wy} {
          if {[dict exists $occupied "$wx,$wy"]} {
            incr used [dict get $occupied "$wx,$wy"]
          }
        }
      }
      if {$best eq "" || $used < [lindex $best 0] || ($used == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $used $distance $cx $cy]
      }
    }
  }
  lassign $best used distance cx cy
  $inst setLocation [expr {$cx * $bin}] [expr {$cy * $bin}]
  puts [format "eco2: %s starts %.1f um from its neighbours' mean, where its window meets %d cells" \
    [$inst getName] [expr {$distance * $bin / double($units)}] $used]
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $eco_new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco2: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# timing of the patch
# Only the patch's cells and nets may change: every standing cell and every other net is
# left untouched, so that a repair could act on the patch alone.
foreach inst [$block getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $patch_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental
foreach name $patch_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $layout_dir/eco2_congestion.rpt
estimate_parasitics -global_routing
set patch_pins [get_pins -of_objects [get_cells [lmap inst $eco_new_cells {$inst getName}]]]
report_checks -through $patch_pins -path_delay max -corner ss -digits 1 -fields {slew cap} \
  > $layout_dir/eco2_global_setup.rpt
report_checks -through $patch_pins -path_delay min -corner ff -digits 1 > $layout_dir/eco2_global_hold.rpt

# detailed route of the patch's nets
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $layout_dir/eco2_route_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $layout_dir/eco2_check_placement.rpt

# every standing cell where and as it was
set moved 0
dict for {name entry} $standing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: standing cell $name is gone"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $entry} {
    incr moved
  }
}
if {$moved} {
  error "eco2: $moved standing cells moved or changed"
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# timing through the patch on the routed nets
extract_for_timing $layout_dir/eco2_route.spef
foreach {corner delay} {ss max tt max ff min ss min tt min} {
  report_checks -through $patch_pins -path_delay $delay -corner $corner -digits 1 -fields {slew cap} \
    >> $layout_dir/eco2_patch_paths.rpt
}
foreach {delay margin} [list max $eco2_setup_margin min $eco2_hold_margin] {
  foreach corner {ss tt ff} {
    set path [lindex [find_timing_paths -through $patch_pins -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      error "eco2: no $delay path through the patch at $corner"
    }
    set slack [get_property $path slack]
    puts [format "eco2: worst %s slack through the patch at %s %.1f ps" $delay $corner $slack]
    if {$slack < $margin} {
      error "eco2: $delay slack through the patch at $corner is below $margin ps"
    }
  }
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
