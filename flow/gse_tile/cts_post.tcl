set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK CLOCKS
# Each bank gets a clock buffer of its own beside its clock pin, driven from
# the register tree one level above the leaves, so that the bank is clocked
# with the registers around it. Hung on a leaf instead, the bank's pin and the
# long wire to it slowed that leaf's registers, which sit beside the bank and
# time the ports.
proc tree_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen [$current getName]] >= 0} {
      continue
    }
    lappend seen [$current getName]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $current
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set bank_clock_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $::bank_clocks {
  lassign $entry bank_name net_name
  set bank [$block findInst $bank_name]
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  # Candidate drivers are the nets that feed the leaf buffers.
  set best ""
  set best_distance 1e30
  foreach leaf [tree_leaf_nets [$block findNet $net_name]] {
    set leaf_buffer [net_driver $leaf]
    if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
      continue
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set parent_buffer [net_driver $parent]
    if {$parent_buffer eq ""} {
      continue
    }
    lassign [$parent_buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $parent
    }
  }
  if {$best eq ""} {
    error "cts_post: no register tree net found for $bank_name"
  }

  # The buffer sits outside the bank on its pin edge.
  set box [$bank getBBox]
  set halo [expr {int(1.08 * $dbu)}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $halo - [$bank_clock_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $bank_clock_master "clkbuf_bank_$index"]
  set bank_net [odb::dbNet_create $block "clknet_bank_$index"]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $bank_net
  $pin connect $bank_net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s/clk on clkbuf_bank_%d, fed from %s %.1f um away" $bank_name $index [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC reads from
# the built tree.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# REPAIR
source [file join [file dirname [info script]] .. .. tools hold_repair.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# PORTS
source [file join [file dirname [info script]] check_ports.tcl]
