# Repair on global routes misjudged the top's port paths and the east strip's scan hops by up to
# 47 ps against extracted wires. This round repairs on the routed, extracted wires before the fill
# cells go in, and reroutes only the nets that it touched.
source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]
source [file join [file dirname [info script]] .. .. tools hold_repair.tcl]

# EXTRACTED PARASITICS
set ::eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::eco_spef
}

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# CELLS BEFORE THE ROUND
set ::eco_block [ord::get_db_block]
array unset ::eco_before
foreach inst [$::eco_block getInsts] {
  set ::eco_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# TILE CLOCK PINS
# Each tile's core_clk pin gets ECO_TILE_CLOCK_STAGES more buffers, like those of the tree step, to
# keep the skew across the hierarchy within 120 ps (the count's reason is in config.mk). They go in
# ahead of the repair, which then sees the tiles' new arrivals.
for {set stage 0} {$stage < $::env(ECO_TILE_CLOCK_STAGES)} {incr stage} {
  set index 0
  foreach pin [get_pins u_tile_*/core_clk] {
    set name eco_tile_clock_${index}_$stage
    set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name $name -net_name $name]
    incr index
  }
}

# INPUT HOLD PADDING TAKEN BACK
# Repair before routing padded the input ports for hold 15 to 20 ps beyond the SDC (input_hold.tcl),
# which on east_tready and the west stream now costs setup. Hold buffers on setup paths under the
# margin are removed, their nets rerouted, and the hold repair below pads only to its own margin.
set ::eco_hold_buffers {}
set ::eco_merged_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_SETUP_MARGIN)] {
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if { [string match hold* $name] && [string match BUF* [get_property $cell ref_name]] \
         && $name ni $::eco_hold_buffers } {
      lappend ::eco_hold_buffers $name
      lappend ::eco_merged_nets [[[[$::eco_block findInst $name] findITerm A] getNet] getName]
    }
  }
}
puts "eco: [llength $::eco_hold_buffers] hold buffers on setup paths under the margin"

# REPAIR
# Pin swaps and buffer removal would change the wiring of cells that stay where they are, so the
# round sizes, buffers and moves only.
global_route -start_incremental
source [file join [file dirname [info script]] upper_grid.tcl]
source [file join [file dirname [info script]] tile_feed.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SKIP_GATE_CLONING) 1
if { [llength $::eco_hold_buffers] > 0 } {
  remove_buffers {*}$::eco_hold_buffers
}
puts "eco: after the hold buffers on setup paths are taken out"
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup

# USEFUL SKEW
# A register whose input is still within 16 ps of missing setup gets its clock delayed
# by a buffer at its clock pin, one at a time, while the paths that it launches keep the margin
# too. The sign-off run read run 14's east port paths 7 ps worse than this round's extraction
# (-4.9 ps against +2.3 ps into u_stall_ctrl.stall_row[0]), so the round skews to a margin, not
# to zero; at 8 ps that register did not qualify by this round's reading (run 15). The hold
# that the inputs lose is repaired next.
#
# A register on a port path keeps its clock within 30 ps after the mean of those of its clock:
# sign-off allows 5 % of the period (37 ps), and run 15 skewed east_tdata[100] to 43 ps over the
# mean with two steps. The bound leaves 7 ps for the sign-off run's own extraction. A step that
# crosses it is taken back. The row stall copies are clocked late on purpose for east_tready's
# budget (cts_post.tcl) and are listed as offsets in the sign-off configuration, so the bound
# leaves them out.
set port_skew_bound 30
set port_skew_offsets {u_stall_ctrl.stall_row*}
# The flow's SDC leaves scan_en free (its case analysis is the sign-off modes'), so it is left
# out here, or every flop's scan enable would make it a port register.
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni {core_clk ring_clk scan_en} } {
    lappend data_inputs $port
  }
}
array unset port_register
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if { ![get_property $pin is_port] } {
    set cell [get_cells -of_objects $pin]
    set port_register([get_full_name $cell]) $cell
  }
}
array unset ::eco_ring_clock_pin
foreach pin [get_fanout -from [get_ports ring_clk] -endpoints_only -flat] {
  set ::eco_ring_clock_pin([get_full_name $pin]) 1
}
array unset ::eco_port_clock_pin
set core_arrivals {}
foreach {name cell} [array get port_register] {
  foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
    if { ![info exists ::eco_ring_clock_pin([get_full_name $clock_pin])] } {
      lappend core_arrivals [get_property $clock_pin arrival_max_rise]
      set offset 0
      foreach pattern $port_skew_offsets {
        if { [string match $pattern $name] } {
          set offset 1
        }
      }
      if { !$offset } {
        set ::eco_port_clock_pin([get_full_name $clock_pin]) 1
      }
    }
  }
}
set port_clock_bound [expr { [tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals] \
                             + $port_skew_bound }]
puts [format "eco: %d core_clk port registers, %d of them held below %.1f ps" \
  [llength $core_arrivals] [array size ::eco_port_clock_pin] $port_clock_bound]

# Every end within the margin is a candidate, and a step stands only if the paths that the
# register launches still keep ECO_SETUP_MARGIN after it. In the first trial of the hold work
# (runs/020) only the worst 100 ends were looked at, and a step was refused unless the launched
# paths kept twice the step on top of the margin: 128 east_tdata registers, whose output paths
# kept 42 ps, stayed 6 ps short on east_tready's paths.
set ::eco_skewed 0
set ::eco_skew_refused 0
set ::eco_skew_launch_refused 0
set skew_margin 16
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max $skew_margin] {
  set endpoint [$path_end pin]
  set cell [get_cells -of_objects $endpoint]
  if { ![string match SDF* [get_property $cell ref_name]] } {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set output_pin [get_pins -of_objects $cell -filter "direction == output"]
  for {set step 0} {$step < 3} {incr step} {
    set input_slack [get_property $endpoint slack_max]
    if { $input_slack >= $skew_margin } {
      break
    }
    set name eco_clock_delay_${::eco_skewed}
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -buffer_name $name \
                  -net_name $name]
    if { [info exists ::eco_port_clock_pin([get_full_name $clock_pin])]
         && [get_property $clock_pin arrival_max_rise] > $port_clock_bound } {
      remove_buffers [get_full_name $buffer]
      incr ::eco_skew_refused
      break
    }
    if { [get_property $output_pin slack_max] < $::env(ECO_SETUP_MARGIN)
         || [get_property $endpoint slack_max] <= $input_slack } {
      remove_buffers [get_full_name $buffer]
      incr ::eco_skew_launch_refused
      break
    }
    incr ::eco_skewed
  }
}
report_worst_slack -max
report_worst_slack -min
puts "eco: $::eco_skewed clock delay buffers for useful skew, $::eco_skew_refused taken back at the port skew bound,\
  $::eco_skew_launch_refused where a launched path fell under the margin or the end gained nothing"

# INPUT HOLD MARGIN
# Each timing session picks its own port reference register, and sign-off's extraction read the
# input ports' hold up to 5.6 ps worse than this round's (make hold-gap, runs/026). Hold repair
# takes the inputs to ECO_INPUT_HOLD_MARGIN below the SDC's earliest arrival, and the SDC is read
# again after it.
proc eco_input_hold_budget { } {
  foreach port [get_ports {scan_in* west_tdata* west_tvalid west_tlast east_tready ring_in ring_shift ring_commit}] {
    set name [get_full_name $port]
    set clock core_clk
    if { [string match ring_* $name]
         || ([regexp {^scan_in\[([0-9]+)\]$} $name -> chain] && $chain % 9 == 8) } {
      set clock ring_clk
    }
    set_input_delay {*}[at_mean_arrival $clock] -min -$::env(ECO_INPUT_HOLD_MARGIN) $port
  }
}
eco_input_hold_budget
source [file join [file dirname [info script]] hold_takeback.tcl]
repair_timing_helper -hold
source $::env(TOP_SDC_FILE)

# LEGALIZATION, REROUTE AND EXTRACTION OF A ROUND
# Only new and resized cells may move: the others are locked around the placer. Every net on a new,
# resized or moved cell loses its wires, and so do the nets of removed buffers.
proc eco_snapshot { } {
  array unset ::eco_before
  foreach inst [$::eco_block getInsts] {
    set ::eco_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
}

proc eco_unchanged { inst } {
  set name [$inst getName]
  return [expr { [info exists ::eco_before($name)] \
                 && [lindex $::eco_before($name) 0] eq [[$inst getMaster] getName] \
                 && [lindex $::eco_before($name) 1] eq [$inst getLocation] }]
}

proc eco_finish_round { round } {
  set ::eco_changed {}
  foreach inst [$::eco_block getInsts] {
    if { [eco_unchanged $inst] } {
      if { [$inst getPlacementStatus] in {PLACED FIRM} } {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend ::eco_changed $inst
    }
  }
  detailed_placement
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if { [info exists ::eco_before($name)] && [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus [lindex $::eco_before($name) 2]
    }
  }
  check_placement -verbose

  foreach inst [$::eco_block getInsts] {
    if { [eco_unchanged $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach name $::eco_merged_nets {
    set net [$::eco_block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round, [llength $::eco_changed] new or resized cells"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc_$round.rpt -verbose 1

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
  puts "eco: after round $round"
  report_worst_slack -max
  report_worst_slack -min
}

eco_finish_round 1

# SECOND ROUND ON THE ROUTED RESULT
# The take-back judges joined nets before they are routed again. Rerouted, some of them read less
# hold than the take-back saw, and a row sum's net joined over its whole length broke the slew limit
# at sign-off (runs/021: 352 ps against 320, and one row-sum end at -1.8 ps of hold where this round
# read +3.9 ps). Slew, capacitance and hold are repaired once more on the rerouted extraction, and
# only the nets that this touches are routed again.
eco_snapshot
set ::eco_merged_nets {}
# The slew limit is repaired with 10 % in hand, as the missed net read 10 % over it at sign-off.
global_route -start_incremental
set ::env(SLEW_MARGIN) 10
repair_design_helper
eco_input_hold_budget
repair_timing_helper -hold
source $::env(TOP_SDC_FILE)
eco_finish_round 2
