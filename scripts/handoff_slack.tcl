source [file join [file dirname [info script]] handoff_libraries.tcl]

# LIBRARIES
set corner $::env(HANDOFF_CORNER)
define_corners $corner
read_corner_libraries $corner

# DESIGN
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The parasitics are read again after the SDC, because a load that follows the first arrival
# query of at_mean_arrival is not seen until they are.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
read_spef $::env(HANDOFF_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# FIGURES
puts [format "FIGURE setup_slack_ps %.3f" [worst_slack -max]]
puts [format "FIGURE hold_slack_ps %.3f" [worst_slack -min]]
puts "FIGURE at_mean_arrival_loaded [expr { [info commands at_mean_arrival] ne "" }]"
