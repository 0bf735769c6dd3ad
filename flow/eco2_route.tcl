source flow/settings.tcl

# Routing of the patch's nets alone
# The router rips up and moves neighbouring wires to clear its violations, whatever their
# wire type or dont_touch. In this session, read from the placed DEF, every other net is
# made special with its wires as special shapes, so the router sees them as fixed
# obstacles and routes the patch's nets alone. Only the patch's nets are taken from its
# DEF (scripts/def_splice.py); the held nets keep their own wiring.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $layout_dir/1_place.def
set block [ord::get_db_block]
set patch_nets [split [string trim [read [open $layout_dir/patch_nets.txt]]] \n]

set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $patch_nets [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco2_route: $held nets held with $shapes shapes; [llength $patch_nets] nets to route"

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $layout_dir/2_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $layout_dir/2_route_drc.rpt -verbose 1
write_def $layout_dir/2_route_scratch.def
