# PORT REGISTERS ON A LATE BRANCH
# Sourced by the routed ECO (eco.tcl) on its first extraction, before any repair. Sign-off holds
# every register on a port path within 5 % of the period (37 ps) of the mean clock arrival over
# the top's registers, at every corner, both counted without derates. The tree's west branch,
# which clocks the input stage, is balanced on placement estimates and has come out of routing up
# to 58 ps late (runs/021: its nets routed 30 % longer than in release 1.1 in a more crowded
# strip). No leaf near the input stage sits near the mean, so the branch itself is made faster:
# the clock buffers on the path of the latest port register, from the leaf's driver towards the
# root, are sized up one step at a time in the tree's buffer list, a step standing only if the
# latest port register comes nearer the mean, until it lies within port_skew::bound. Resized
# buffers have their nets routed again with the ECO's other changes, and the repairs that follow
# see the new arrivals. The row stall copies are clocked late on purpose and are left out.

namespace eval port_skew {
  variable bound 28.0
  variable steps 8
  variable offsets {u_stall_ctrl.stall_row*}
  variable sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}

# Clock arrival at every core_clk register of the top, at SS, without derates; the derates are
# set back by reading the SDC again.
proc port_skew::arrivals { } {
  foreach kind {-early -late} {
    set_timing_derate $kind -cell_delay 1.0
    set_timing_derate $kind -net_delay 1.0
  }
  set result {}
  foreach pin [get_pins -hierarchical */CLK] {
    if { [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] && \
         [lsearch [get_full_name [get_property $pin clocks]] core_clk] >= 0 } {
      dict set result [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  source $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  return $result
}

# The latest port register's offset from the mean, and its clock pin.
proc port_skew::latest { registers } {
  set arrival [port_skew::arrivals]
  set mean [expr { [tcl::mathop::+ {*}[dict values $arrival]] / double([dict size $arrival]) }]
  set worst -1e9
  set worst_pin ""
  foreach pin $registers {
    if { [dict exists $arrival $pin] && [dict get $arrival $pin] - $mean > $worst } {
      set worst [expr { [dict get $arrival $pin] - $mean }]
      set worst_pin $pin
    }
  }
  return [list $worst $worst_pin $mean]
}

# Clock buffers from the pin's leaf driver towards the root, the tree's own only.
proc port_skew::branch { clock_pin } {
  set buffers {}
  set net [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match clkbuf_* [$driver getName]] } {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

proc port_skew::run { } {
  variable bound
  variable steps
  variable offsets
  variable sizes
  set data_inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {core_clk ring_clk scan_en} } {
      lappend data_inputs $port
    }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set skip 0
    foreach pattern $offsets {
      if { [string match $pattern [get_full_name $cell]] } {
        set skip 1
      }
    }
    if { !$skip } {
      foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
        lappend registers [get_full_name $clock_pin]
      }
    }
  }
  set registers [lsort -unique $registers]
  lassign [port_skew::latest $registers] worst worst_pin mean
  puts [format "port_skew: %d port registers, latest %s at %+.1f ps from the mean (%.1f ps) at SS" \
    [llength $registers] $worst_pin $worst $mean]
  set resized 0
  for { set step 0 } { $step < $steps && $worst > $bound } { incr step } {
    set improved 0
    foreach inst [port_skew::branch $worst_pin] {
      set master [[$inst getMaster] getName]
      set index [lsearch $sizes $master]
      if { $index < 0 || $index == [llength $sizes] - 1 } {
        continue
      }
      set cell [get_cells [$inst getName]]
      replace_cell $cell [lindex $sizes [expr { $index + 1 }]]
      lassign [port_skew::latest $registers] new_worst new_pin new_mean
      if { $new_worst < $worst - 1.0 } {
        puts [format "port_skew: %s %s to %s, latest port register %+.1f ps from the mean (%.1f ps)" \
          [$inst getName] $master [lindex $sizes [expr { $index + 1 }]] $new_worst $new_mean]
        set worst $new_worst
        set worst_pin $new_pin
        incr resized
        set improved 1
        break
      }
      replace_cell $cell $master
    }
    if { !$improved } {
      break
    }
  }
  puts [format "port_skew: %d clock buffers sized up, latest port register %+.1f ps from the mean" $resized $worst]
}

port_skew::run
