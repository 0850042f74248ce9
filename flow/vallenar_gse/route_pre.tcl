source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]

# LAYER ADJUSTMENTS
# M2 carries the cell pins and rails in the strips, so it is eased more than the platform does.
# M4 and M6 carry the straight tile-to-tile hops across the column channels and M7 the long
# strip-to-strip nets over the array, so they keep the platform's adjustment.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25

# INPUT HOLD MARGIN
# As after the tree, counted from the repaired tree.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] input_hold.tcl]

# HOLD REPAIR
# The global route stage's repair pads only the ends under the hold margin, as on the tile.
source [file join [file dirname [info script]] .. .. tools hold_repair.tcl]
