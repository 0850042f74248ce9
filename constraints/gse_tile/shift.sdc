# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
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
# Shift mode holds the scan enable high, so every register takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Every input is driven by a port buffer of the top or of a neighbouring tile.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every clocked port keeps 4 ns of the 10 ns shift cycle outside, on the clock of the registers behind it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk ports
set core_inputs [get_ports {atom_in_* weight_in_* sum_in_* stall core_rst tile_x* tile_y* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {atom_out_* weight_out_* sum_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring_clk ports
set ring_inputs [get_ports {ring_in ring_shift ring_rst scan_in[8]}]
set ring_outputs [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RING_CLK TO CORE_CLK
# ring_commit is a ring_clk level that only the commit synchroniser samples, so it has no clock here and is
# bounded instead, as in functional mode.
set_max_delay -ignore_clock_latency -from [get_ports ring_commit] 300
set_false_path -hold -from [get_ports ring_commit]

# The core copies load the ring chain on the synchronised commit edge, at least two core cycles after the
# chain last moved. The functional bound of 740 ps is kept so that both modes hold the same wires. Hold
# between the two asynchronous clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 740
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
