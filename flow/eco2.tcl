source flow/settings.tcl
source flow/report.tcl

set start_odb $::env(ECO2_START)
set start_chains $::env(ECO2_START_CHAINS)
set patch_script $::env(ECO2_PATCH)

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

# sites for the new cells
# The new cells go into free sites whose footprint no standing wire on M1 or M2 crosses,
# because the patch's nets are routed around every standing wire and a wire over a new
# cell hems its pins in. Of such sites within eco2_search um of a cell's start, the
# nearest is taken. Sites are those of the rows, one site wide and one row high.
set eco2_search 10.0
set search [expr {round($eco2_search * $units)}]
set site_step [expr {round($site_width * $units)}]
set low_layers {M1 M2}
proc site_key {x y} {
  return "[expr {$x / $::site_step}],[expr {$y / $::row_step}]"
}
set row_step [[lindex [$block getRows] 0] getSite]
set row_step [$row_step getHeight]
set centre_x 0
set centre_y 0
foreach inst $eco_new_cells {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $eco_new_cells]}]
set centre_y [expr {$centre_y / [llength $eco_new_cells]}]
set area_x0 [expr {$centre_x - $search - 5 * $units}]
set area_x1 [expr {$centre_x + $search + 5 * $units}]
set area_y0 [expr {$centre_y - $search - 5 * $units}]
set area_y1 [expr {$centre_y + $search + 5 * $units}]

# taken sites: standing cells, and standing wires on the low layers
set taken [dict create]
proc take {x0 y0 x1 y1} {
  for {set x [expr {$x0 - $x0 % $::site_step}]} {$x < $x1} {incr x $::site_step} {
    for {set y [expr {$y0 - $y0 % $::row_step}]} {$y < $y1} {incr y $::row_step} {
      dict set ::taken [site_key $x $y] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_new_cells $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} {
    continue
  }
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [lsearch -exact $patch_nets [$net getName]] >= 0} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape xMax] < $area_x0 || [$shape xMin] > $area_x1 || [$shape yMax] < $area_y0 || [$shape yMin] > $area_y1} {
      continue
    }
    if {[$shape isVia]} {
      set layers [lmap box [[$shape getTechVia] getBoxes] {[$box getTechLayer] getName}]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[lsearch -exact $low_layers $layer] >= 0} {
        take [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        break
      }
    }
  }
}

# the nearest free, uncrossed sites, in the row's orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $area_y0 && [$box yMax] <= $area_y1} {
    lappend rows $row
  }
}
foreach inst $eco_new_cells {
  lassign [$inst getLocation] start_x start_y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set y [$box yMin]
    if {abs($y - $start_y) > $search} {
      continue
    }
    for {set x [expr {$start_x - $search - ($start_x - $search - [$box xMin]) % $site_step}]} \
        {$x <= $start_x + $search && $x + $width <= [$box xMax]} {incr x $site_step} {
      if {$x < [$box xMin]} {
        continue
      }
      set distance [expr {hypot($x - $start_x, $y - $start_y)}]
      if {$distance > $search || ($best ne "" && $distance >= [lindex $best 0])} {
        continue
      }
      set free 1
      for {set site $x} {$site < $x + $width} {incr site $site_step} {
        if {[dict exists $taken [site_key $site $y]]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $x $y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "eco2: no free site that no low wire crosses within $eco2_search um of [$inst getName]"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  take $x $y [expr {$x + $width}] [expr {$y + $row_step}]
  puts [format "eco2: %s goes %.2f um from its neighbours' mean, to a site that no M1 or M2 wire crosses" \
    [$inst getName] [expr {$distance / double($units)}]]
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

# the patch's nets lose their wires, for the routing stage
foreach name $patch_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set output [open $layout_dir/patch_nets.txt w]
puts $output [join $patch_nets \n]
close $output
set output [open $layout_dir/patch_cells.txt w]
puts $output [join [lmap inst $eco_new_cells {$inst getName}] \n]
close $output
write_db $layout_dir/1_place.odb
write_def $layout_dir/1_place.def
