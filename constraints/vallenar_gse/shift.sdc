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
# The banks sit inside the tiles, whose own views carry their derate, so every cell here takes 5 %.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds the scan enable high, so every register takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every clocked port keeps 4 ns of the 10 ns shift cycle outside, on the clock of the registers behind it.
# Chains come in groups of nine, one for each row of tiles and one for the top's own registers, and the last
# of each group is on ring_clk.
set core_inputs {west_tdata* west_tvalid west_tlast east_tready}
set core_outputs {west_tready east_tdata* east_tvalid}
set ring_inputs {ring_in ring_shift ring_commit}
set ring_outputs {ring_out}
for {set chain 0} {$chain < 45} {incr chain} {
    if {$chain % 9 == 8} {
        lappend ring_inputs "scan_in\[$chain\]"
        lappend ring_outputs "scan_out\[$chain\]"
    } else {
        lappend core_inputs "scan_in\[$chain\]"
        lappend core_outputs "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_outputs]
set_input_delay {*}$ring_outside -max 4000 [get_ports $ring_inputs]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_inputs]
set_output_delay {*}$ring_outside -max 4000 [get_ports $ring_outputs]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_outputs]

# RESETS
# Both reset pins are asynchronous and reach only the two-stage synchroniser of their own domain, so they
# are bounded at one core period instead of timed.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 740
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# RING_CLK TO CORE_CLK
# The registered commit reaches the top's commit synchroniser, and the ring head's chain reaches its core
# copies, which load on the synchronised commit edge at least two core cycles after the chain last moved.
# The functional bound of one core period is kept so that both modes hold the same wires. Hold between the
# two asynchronous clocks has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 740
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The registered commit also drives every tile's commit synchroniser. The tile keeps 300 ps from its pin to
# the first stage, so the top gets 440 ps to the pin and the crossing stays within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_tile_*/ring_commit] 440
