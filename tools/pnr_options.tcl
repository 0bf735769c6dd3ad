# laypnr's own options on OpenROAD commands, read at the end of flow/settings.tcl

# The tree builder spends skew on data paths unless -max_skew bounds it, and
# aims at the clock slew that -max_slew gives.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# The gates at the leaves are marked as such, so that the tree builder does not copy
# them further. It may still buffer the nets behind their leaf buffers.
proc keep_leaf_gates {gates nets} {
  set_cts_config -leaf_gates $gates
}
set clock_leaf_gate_command keep_leaf_gates

# Hold repair also pads ends that meet the margin narrowly, which more than
# doubled the hold buffers. Only the ends under the margin get cells.
set hold_repair_options {-hold_missed_only}

# Repairs on a routed design move no standing cell.
set eco_repair_options {-skip_cell_moves}
