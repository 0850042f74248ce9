# laypnr's hold repair also pads ends that already meet the hold margin, which
# took hundreds of buffers on the tile. -hold_missed_only limits it to the ends
# under the margin, as OpenROAD's repair does. The flow's helper is wrapped
# once a session, so that every later repair takes the option.
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
