# band plan
# One band per port, south to north in band_order. A network band holds the four
# buffer slices of its input port in one row, slice 0 at the west. Slices 0 and 1,
# and 2 and 3, are mirrored pairs whose pin edges face a common logic channel, and
# slices 1 and 2 stand back to back. The local band holds no macros. The halos are
# kept free of rows when the taps go in.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid < 1} {
  set grid 1
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {u_input_(xp|xm|yp|ym|ep|em)\..*g_slice[^0-9]*([0-3])} [$inst getName] -> port slice]} {
    error "macros: [$inst getName] is not a buffer slice of a network input"
  }
  if {[dict exists $macros $port $slice]} {
    error "macros: two macros for port $port slice $slice"
  }
  dict set macros $port $slice $inst
}
if {[llength [dict keys $macros]] != 6} {
  error "macros: [llength [dict keys $macros]] network ports hold macros, not 6"
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $units}]
set macro_height [expr {double([$master getHeight]) / $units}]
# Slices 1 and 2 keep a small gap between their backs, since their full-size
# M1 to M3 obstructions may not stand closer than the metal spacing.
set slice_x [list \
  $macro_row_west \
  [expr {$macro_row_west + $macro_width + $macro_channel_width}] \
  [expr {$macro_row_west + 2 * $macro_width + $macro_channel_width + $macro_back_gap}] \
  [expr {$macro_row_west + 3 * $macro_width + 2 * $macro_channel_width + $macro_back_gap}]]
set slice_orientation {MY R0 MY R0}

dict for {port slices} $macros {
  if {[llength [dict keys $slices]] != 4} {
    error "macros: port $port has [llength [dict keys $slices]] slices, not 4"
  }
  set band [lsearch -exact $band_order $port]
  set band_y [expr {$core_y + $band * $band_height}]
  set y [expr {$band_y + $band_step * round(($band_height - $macro_height) / 2 / $band_step)}]
  for {set slice 0} {$slice < 4} {incr slice} {
    set inst [dict get $slices $slice]
    set x [expr {$core_x + $site_width * ceil([lindex $slice_x $slice] / $site_width)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [lindex $slice_orientation $slice] -exact
    $inst setPlacementStatus FIRM
  }
}

# macro legality
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set placed {}
dict for {port slices} $macros {
  dict for {slice inst} $slices {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1] \
        || [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
      error "macros: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macros: $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$inst getOrient] ne [lindex $slice_orientation $slice]} {
      error "macros: $name is [$inst getOrient], not [lindex $slice_orientation $slice]"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
}
puts "macros: [llength $placed] placed in [llength [dict keys $macros]] bands"
