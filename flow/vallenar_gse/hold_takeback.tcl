# HOLD BUFFERS TAKEN BACK ON EXTRACTED WIRES
# Sourced by the routed ECO (eco.tcl) once the extracted parasitics, the useful skew and the
# inputs' flat-timing hold budget are in place, and before its hold repair. The repairs before
# routing padded hold on estimated wires, and on the extracted layout most of their buffers
# serve more than the margin (runs/011: 7,423 of 10,832 could go with every view at zero or
# more). A hold buffer goes where the worst hold slack through it, less its own delay, keeps
# ECO_HOLD_MARGIN plus one picosecond; each is judged again after the ones before it have gone,
# since buffers of one chain share their ends. Buffers that feed an output port stay, since the
# port's budget counts from a reference register that differs between sessions (runs/011). The
# hold repair that follows pads any end that the take-back leaves below the margin, on the
# extracted wires.

namespace eval hold_takeback {
  variable margin [expr { $::env(ECO_HOLD_MARGIN) + 1.0 }]
}

proc hold_takeback::judge { name } {
  set cell [get_cells $name]
  set in [get_pins -of_objects $cell -filter "direction == input"]
  set out [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $out slack_min]
  if { $slack eq "" || $slack eq "INF" } {
    return ""
  }
  set delay [expr { [get_property $out arrival_min_rise] - [get_property $in arrival_min_rise] }]
  set delay_fall [expr { [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall] }]
  return [expr { $slack - max($delay, $delay_fall) }]
}

set hold_takeback_output_cells {}
foreach pin [get_fanin -to [all_outputs] -flat] {
  if { ![get_property $pin is_port] } {
    dict set hold_takeback_output_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set hold_takeback_list {}
set hold_takeback_kept_output 0
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if { ![string match hold* $name] || ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  if { $name in $::eco_hold_buffers } {
    continue
  }
  if { [dict exists $hold_takeback_output_cells $name] } {
    incr hold_takeback_kept_output
    continue
  }
  set after [hold_takeback::judge $name]
  if { $after ne "" && $after >= $hold_takeback::margin } {
    lappend hold_takeback_list [list $after $name]
  }
}
puts "hold_takeback: [llength $hold_takeback_list] hold buffers would keep the margin alone, $hold_takeback_kept_output on output paths kept"

# Most slack first; each is judged again as the ones before it go.
set hold_takeback_removed {}
foreach entry [lsort -real -decreasing -index 0 $hold_takeback_list] {
  set name [lindex $entry 1]
  set after [hold_takeback::judge $name]
  if { $after eq "" || $after < $hold_takeback::margin } {
    continue
  }
  # Both nets are named, since either may survive the merge; each loses its wires below.
  set inst [$::eco_block findInst $name]
  lappend ::eco_merged_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  remove_buffers $name
  lappend hold_takeback_removed $name
}
puts "hold_takeback: [llength $hold_takeback_removed] hold buffers taken back"
report_worst_slack -min
