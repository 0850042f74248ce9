# CLOCKS
create_clock -name core_clk -period 740 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit gives the bank macro a typical view only, so its delays take 10 % each way instead of 5 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode holds the scan enable low, so every register takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Every input is driven by a port buffer of the top or of a neighbouring tile.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# West waves and row sum
# The west neighbour's registers reach its east pins by 240 ps and the channel adds about 10 ps. sum_in goes
# straight into the row-sum adder, which keeps 740 - 22 - 250 = 468 ps for the 40-bit add and setup.
set west_inputs [get_ports {atom_in_* weight_in_* sum_in_*}]
set_input_delay {*}$core_outside -max 250 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs

# East waves and row sum
# These are registered and must leave the pin by 740 - 500 = 240 ps, which is the east neighbour's 250 ps
# input budget less the channel.
set east_outputs [get_ports {atom_out_* weight_out_* sum_out_*}]
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Stall
# The top takes 330 ps from its stall register to this pin. That leaves 740 - 22 - 330 = 388 ps, and about
# 60 ps of it go to the 5 % derate and the early clock at the gates. The remaining 328 ps hold the tile's
# 250 ps path to its last clock-gate or bank enable plus about 55 ps of clock-gate enable setup at SS.
set_input_delay {*}$core_outside -max 330 [get_ports stall]
set_input_delay {*}$core_outside -min 0 [get_ports stall]

# Core reset and position straps
# core_rst leaves a register in the top like the stall and gets the same share. The straps are tied at the
# top and cost nothing at this budget.
set north_inputs [get_ports {core_rst tile_x* tile_y*}]
set_input_delay {*}$core_outside -max 330 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs

# Ring
# The ring wraps from the east end of one row to the west end of the next, about 430 um, so each side of a
# ring pin keeps 2 ns of the 10 ns period outside. ring_rst is distributed like ring_shift.
set ring_inputs [get_ports {ring_in ring_shift ring_rst}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# Scan pins
# The chains do not shift in this mode. Their pins are timed like the data pins on the same edge and clock,
# so they need no exception and keep their hold checks. Chain 8 is the ring_clk chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 250 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# RING_CLK TO CORE_CLK
# ring_commit is a ring_clk level that only the commit synchroniser samples, so it has no clock here and is
# bounded instead. 300 ps from the pin to the first stage leave the top 440 ps from its commit register,
# one core period in all.
set_max_delay -ignore_clock_latency -from [get_ports ring_commit] 300
set_false_path -hold -from [get_ports ring_commit]

# The core copies load the ring chain on the synchronised commit edge, at least two core cycles after the
# chain last moved, so one core period bounds these paths with a cycle to spare. Hold between the two
# asynchronous clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 740
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
