source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]

# M2 carries the cell pins and rails and M4 the bank pins, so both are eased
# more than the platform does. M6 over the banks is the only west-east
# layer there and is left at the platform's adjustment.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25

# CONSTRAINTS BEFORE REPAIR
# The port budgets' reference register was chosen before the tree's repair.
# Sourced again here, the SDC picks the register nearest the mean arrival of
# the repaired tree, so that hold repair at the ports sees what sign-off sees.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# The west data inputs lost up to 10 ps of hold from global routing to
# extraction, more than other paths, so their repair here works to 6 ps below
# the SDC's earliest input arrival. The SDC itself is unchanged.
set port_hold [at_mean_arrival core_clk]
set_input_delay {*}$port_hold -min -6 [get_ports {atom_in_* weight_in_* sum_in_*}]

# HOLD REPAIR AFTER GLOBAL ROUTING
source [file join [file dirname [info script]] .. .. tools hold_repair.tcl]
