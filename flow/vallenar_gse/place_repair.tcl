source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]

# SETUP REPAIR AT PLACEMENT
# Slew repair alone leaves the high-fanout resets and selects on chains of small buffers, so
# setup is repaired here as well, before legalization, and placement is judged on that.
estimate_parasitics -placement

# SLVT may be at most 32 % of the cells, and repair reaches for it first. The first pass uses LVT
# alone, and only the ends that it leaves get SLVT in the second.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing_helper -setup
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup

report_worst_slack -max
report_tns

source [file join [file dirname [info script]] port_buffers.tcl]
