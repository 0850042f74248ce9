source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]

# CLOCK ARRIVALS
# Arrivals at the top's core_clk registers and at the tile clock pins, without derates. A tile's
# own registers follow its pin by its model's clock tree path.
proc core_clock_arrivals { } {
  foreach kind {-early -late} {
    set_timing_derate $kind -cell_delay 1.0
    set_timing_derate $kind -net_delay 1.0
  }
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] && \
         [lsearch [get_full_name [get_property $pin clocks]] core_clk] >= 0 } {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set tiles [lmap pin [get_pins u_tile_*/core_clk] { get_property $pin arrival_max_rise }]
  set stalls [lmap pin [get_pins u_stall_ctrl.stall_row*/CLK] { get_property $pin arrival_max_rise }]
  source $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  return [list $registers $tiles $stalls]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# TILE CLOCK PINS
# The tree builder balances the top's registers against the latest register inside each tile,
# the maximum clock tree path of its model, and judges its wires by the placement. On global
# routes the top's long trunks come out slower still, and the top's registers ended 115 to 160
# ps behind the tiles' own. Each tile's core_clk pin gets a chain of buffers that brings the
# middle of the tile's register arrivals (TILE_CLOCK_INSERTION after its pin) level with the
# top's registers, timed on global routes.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
global_route
estimate_parasitics -global_routing
lassign [core_clock_arrivals] registers tiles
set shortfall [expr { [mean $registers] - $::env(TILE_CLOCK_INSERTION) - [mean $tiles] }]
puts [format "cts_post: on global routes core_clk reaches the top's registers at %.1f ps and the tile pins at %.1f ps" \
  [mean $registers] [mean $tiles]]

# The first buffer of each chain tells the delay that one buffer adds.
proc delay_tile_clocks { stage } {
  set index 0
  foreach pin [get_pins u_tile_*/core_clk] {
    set name tile_clock_delay_${index}_$stage
    set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name $name -net_name $name]
    incr index
  }
}
estimate_parasitics -placement
set before [mean [lindex [core_clock_arrivals] 1]]
delay_tile_clocks 0
estimate_parasitics -placement
set step [expr { [mean [lindex [core_clock_arrivals] 1]] - $before }]
set count [expr { max(1, round($shortfall / $step)) }]
for {set stage 1} {$stage < $count} {incr stage} {
  delay_tile_clocks $stage
}
puts [format "cts_post: %d buffers of %.1f ps before each tile clock pin for %.1f ps" $count $step $shortfall]

# ROW STALL COPIES CLOCKED LATE
# east_tready arrives with 370 ps of the cycle gone and crosses about 300 um of the die to the row
# stall copies, which missed setup by 27 ps at sign-off on run 7, while their own paths to the
# tiles' stall pins kept 56 ps in flat timing. Each row copy's clock pin gets buffers until it
# follows the mean of the top's registers by STALL_CLOCK_LATE, which moves slack from the second
# path to the first. The hold that the east_tready paths lose is repaired below.
estimate_parasitics -placement
lassign [core_clock_arrivals] registers tiles stalls
set stall_target [expr { [mean $registers] + $::env(STALL_CLOCK_LATE) }]
puts [format "cts_post: row stall copies clocked at %s ps, aimed at %.1f ps" \
  [join [lmap arrival $stalls { format %.1f $arrival }] ", "] $stall_target]
set stall_pins [get_pins u_stall_ctrl.stall_row*/CLK]
set stall_step 0.0
for {set stage 0} {$stage < 6} {incr stage} {
  set late {}
  foreach pin $stall_pins arrival $stalls {
    if { $arrival + $stall_step / 2 < $stall_target } {
      lappend late $pin
    }
  }
  if { [llength $late] == 0 } {
    break
  }
  set index 0
  foreach pin $late {
    set name stall_clock_delay_${index}_$stage
    set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name $name -net_name $name]
    incr index
  }
  estimate_parasitics -placement
  set before $stalls
  lassign [core_clock_arrivals] registers tiles stalls
  set steps {}
  foreach pin $stall_pins old $before new $stalls {
    if { $pin in $late } {
      lappend steps [expr { $new - $old }]
    }
  }
  set stall_step [mean $steps]
}
puts [format "cts_post: row stall copies now clocked at %s ps" [join [lmap arrival $stalls { format %.1f $arrival }] ", "]]

# SCAN CHAINS BY CLOCK LEAF
# The chains are stitched again now that each register's leaf is known (scan_leaves.tcl).
source [file join [file dirname [info script]] scan_leaves.tcl]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the SDC reads from the
# built tree.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK REPORT
lassign [core_clock_arrivals] registers tiles
puts [format "cts_post: core_clk at %d top registers from %.1f to %.1f ps, at the tile pins from %.1f to %.1f ps" \
  [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
  [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
report_clock_skew

# INPUT HOLD MARGIN
source [file join [file dirname [info script]] input_hold.tcl]

# REPAIR
# Setup only. Hold is repaired after global routing and on the extracted wires of the routed
# ECO, whose parasitics are those that sign-off reads: on placement estimates this stage put in
# 5,880 hold buffers on run 11, most of which the extracted layout did not need (runs/011).
# The repair here sizes cells only. With the chains restitched, a repair that could also take
# buffers out (of setup alone, or of setup and hold as in release 1.1) took out 2,001 buffers and
# put in 1,964 others, and one that could only add them put in 1,027 (about 100 um2), mostly on
# scan hops between leaf groups, which the global route stage buffers on its own wires anyway
# (runs/021 and 022). The tree's west branch routed late with each of these repairs; the ECO
# brings its port registers back towards the mean (port_skew.tcl).
source [file join [file dirname [info script]] .. .. tools hold_repair.tcl]
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup -skip_buffering
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
