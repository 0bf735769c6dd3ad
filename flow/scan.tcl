# scan twins
# The kit's scan flops have QN only, as have the DFFHQN flops, so a swap keeps the
# function. Flops with Q (DFFHQx4, DFFLQx4) get the twin and an inverter behind it.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[RL])$} $master_name -> drive vt]} {
    return [list SDFHx${drive}_$vt 0]
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_[RL])$} $master_name -> drive vt]} {
    return [list SDFLx${drive}_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_(ASAP7_75t_[RL])$} $master_name -> edge vt]} {
    return [list SDF${edge}x4_$vt 1]
  }
  return {}
}

proc scan_area_growth {block} {
  set db [ord::get_db]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq {}} {
      continue
    }
    set twin_master [$db findMaster [lindex $twin 0]]
    set growth [expr {$growth + ([$twin_master getWidth] * [$twin_master getHeight] \
      - [$master getWidth] * [$master getHeight]) / $units / $units}]
  }
  return $growth
}

# swap flops for scan flops
# scan_replace does not work on this kit, so the swap is made in the database:
# each flop is renamed, its scan twin takes the old name and nets, and SE goes to scan_en.
proc scan_swap_flops {block} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq {}} {
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend kept "[$inst getName] [$master getName]"
      }
      continue
    }
    lassign $twin twin_name needs_inverter
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    odb::dbInst_destroy $inst
    [$scan_inst findITerm CLK] connect [dict get $nets CLK]
    [$scan_inst findITerm D] connect [dict get $nets D]
    [$scan_inst findITerm SE] connect $scan_enable
    if {$needs_inverter} {
      set inverted [odb::dbNet_create $block "${name}_qn"]
      [$scan_inst findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "${name}_q_inverter"]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect [dict get $nets Q]
    } elseif {[dict exists $nets QN]} {
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, [llength $kept] sequential cells kept"
  foreach line $kept {
    puts "scan: not scanned $line"
  }
  if {[llength $kept] > 0} {
    error "scan: [llength $kept] sequential cells have no scan twin"
  }
  return $swapped
}

# clock domains
proc scan_clock_root {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 16} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return {}
    }
    incr seen
  }
  return {}
}

proc scan_is_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# first stage of a synchronizer
# A flop under a *sync* instance whose output reaches the D pin of another flop of
# the same instance, through at most two buffers or inverters.
proc scan_sync_first_stages {block} {
  set first {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set parent [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![string match -nocase *sync* [lindex [split $parent .] end]]} {
      continue
    }
    set frontier [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {[scan_is_flop $load] && $pin eq "D" && $load ne $inst \
              && [string first "$parent." [$load getName]] == 0} {
            dict set first $name 1
          } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] && $pin eq "A"} {
            lappend next [[$load findITerm Y] getNet]
          }
        }
      }
      set frontier $next
    }
  }
  return $first
}

# order of one chain
# West to east in columns of scan_column_width, up one column and down the next.
proc scan_order {flops column_width units} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * $units))}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc scan_connect_port {block port_name iterm} {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  $iterm connect $net
}

# scan_out is tied low in the netlist until the chains exist. The tie and any
# buffers behind it go once the port leaves their net.
proc scan_drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs {
      scan_drop_unloaded $input
    }
  }
}

proc scan_drive_port {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_drop_unloaded $old
  }
  $bterm connect $net
}

# stitch by location
# Chains 0 to count-2 take the clk flops in stripes of equal length from south to
# north, the last chain takes the ring_clk flops. Every scan flop inverts, so a chain
# of odd length ends in an inverter and each chain passes its input unchanged.
proc scan_stitch_chains {block chain_count column_width chain_file} {
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set core_flops {}
  set ring_flops {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    switch -- $root {
      clk { lappend core_flops $inst }
      ring_clk { lappend ring_flops $inst }
      default { error "scan: [$inst getName] is clocked from '$root', not clk or ring_clk" }
    }
  }
  set first_stages [scan_sync_first_stages $block]

  set keyed {}
  foreach inst $core_flops {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set by_height {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_height [lindex $item 1]
  }
  set core_chains [expr {$chain_count - 1}]
  set total [llength $by_height]
  set chains {}
  for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {($k * $total) / $core_chains}]
    set last [expr {(($k + 1) * $total) / $core_chains - 1}]
    lappend chains [list clk [scan_order [lrange $by_height $first $last] $column_width $units]]
  }
  lappend chains [list ring_clk [scan_order $ring_flops $column_width $units]]

  set out [open $chain_file w]
  puts $out "# chain position instance domain inverted_at_scan_out"
  set k 0
  foreach chain $chains {
    lassign $chain domain flops
    set length [llength $flops]
    if {$length < 2} {
      error "scan: chain $k has $length flops"
    }
    if {[dict exists $first_stages [[lindex $flops end] getName]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    scan_connect_port $block "scan_in\[$k\]" [[lindex $flops 0] findITerm SI]
    for {set i 1} {$i < $length} {incr i} {
      set previous [[lindex $flops [expr {$i - 1}]] findITerm QN]
      set net [$previous getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${k}_$i"]
        $previous connect $net
      }
      [[lindex $flops $i] findITerm SI] connect $net
    }
    set tail [[lindex $flops end] findITerm QN]
    if {[$tail getNet] eq "NULL"} {
      $tail connect [odb::dbNet_create $block "scan_chain_${k}_tail"]
    }
    set output_inverter [expr {$length % 2}]
    set port_net [$tail getNet]
    if {$output_inverter} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "scan_out_inverter_$k"]
      [$inverter findITerm A] connect $port_net
      set port_net [odb::dbNet_create $block "scan_out_$k"]
      [$inverter findITerm Y] connect $port_net
    }
    scan_drive_port $block "scan_out\[$k\]" $port_net
    for {set i 0} {$i < $length} {incr i} {
      set inverted [expr {($length - 1 - $i + $output_inverter) % 2}]
      puts $out "$k $i [[lindex $flops $i] getName] $domain $inverted"
    }
    puts "scan: chain $k $domain $length flops"
    incr k
  }
  close $out
}

# clock tree path of a register
# Drivers from the register's clock pin up to the clock port, root first, through
# the tree's buffers and inverters and the clock gates.
proc scan_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set seen 0} {$net ne "NULL" && $seen < 32} {incr seen} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

proc scan_centroid_x {flops} {
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# order by leaf net
# The flops of one leaf net of the clock tree stay together and the leaf groups go
# west to east by their mean place. Within a group each flop is followed by the
# nearest one left, starting from the one nearest the previous group's end.
proc scan_order_by_leaf {flops leaves} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [dict get $leaves $inst] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    lappend keyed [list [scan_centroid_x $members] $leaf]
  }
  set ordered {}
  set here {}
  foreach item [lsort -real -index 0 $keyed] {
    set left [dict get $groups [lindex $item 1]]
    if {$here eq {}} {
      set here [lindex [lsort -integer -index 0 [lmap inst $left {$inst getLocation}]] 0]
    }
    while {[llength $left] > 0} {
      set best 0
      set best_distance {}
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [[lindex $left $i] getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      lappend ordered $inst
      set here [$inst getLocation]
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

# A net left without loads goes, and so do the buffers that only fed it. A flop
# that drove it stays.
proc scan_drop_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach cell $drivers {
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      continue
    }
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    scan_drop_dangling $input
  }
}

# reorder behind the clock tree
# Each chain keeps its flops, scan ports and length; only the order within it
# changes. Neighbours that hang on one leaf net share their whole clock path, so
# the on-chip derate costs their shift path nothing, whereas about a third of the
# links between leaf nets needed a hold cell.
# The last flop stays last, because the inverter behind it towards scan_out can
# also drive a functional output (tx_xm_restart on chain 4).
proc scan_reorder_by_clock {block chain_file} {
  set chains [dict create]
  set domains [dict create]
  set input [open $chain_file]
  while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq {}} {
      continue
    }
    lassign [regexp -inline -all {\S+} $line] k position name domain
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: $name of chain $k is not in the design"
    }
    dict lappend chains $k $inst
    dict set domains $k $domain
  }
  close $input
  file copy -force $chain_file [file rootname $chain_file]_place.txt

  set before 0
  set after 0
  set out [open $chain_file w]
  puts $out "# chain position instance domain inverted_at_scan_out"
  dict for {k flops} $chains {
    set length [llength $flops]
    set leaves [dict create]
    foreach inst $flops {
      dict set leaves $inst [lindex [scan_clock_path $inst] end]
    }
    set ordered [scan_order_by_leaf [lrange $flops 0 end-1] $leaves]
    lappend ordered [lindex $flops end]
    for {set i 1} {$i < $length} {incr i} {
      set old_leaf [dict get $leaves [lindex $flops [expr {$i - 1}]]]
      incr before [expr {$old_leaf ne [dict get $leaves [lindex $flops $i]]}]
      set new_leaf [dict get $leaves [lindex $ordered [expr {$i - 1}]]]
      incr after [expr {$new_leaf ne [dict get $leaves [lindex $ordered $i]]}]
    }

    # scan input and scan output stay where they are
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set freed [dict create]
    foreach inst $flops {
      set si [$inst findITerm SI]
      dict set freed [$si getNet] 1
      $si disconnect
    }

    [[lindex $ordered 0] findITerm SI] connect $head_net
    for {set i 1} {$i < $length} {incr i} {
      set previous [[lindex $ordered [expr {$i - 1}]] findITerm QN]
      set net [$previous getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${k}_order_$i"]
        $previous connect $net
      }
      [[lindex $ordered $i] findITerm SI] connect $net
    }

    foreach net [dict keys $freed] {
      scan_drop_dangling $net
    }

    set output_inverter [expr {$length % 2}]
    for {set i 0} {$i < $length} {incr i} {
      set inverted [expr {($length - 1 - $i + $output_inverter) % 2}]
      puts $out "$k $i [[lindex $ordered $i] getName] [dict get $domains $k] $inverted"
    }
  }
  close $out
  puts "scan: chains reordered by leaf net, links across leaf nets $before before, $after after"
}
