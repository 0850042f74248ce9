set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK CLOCKS
# Each bank clock pin joins the leaf net of the nearest flop whose clock comes
# through the net that the pin was on before the tree was built.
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
        lappend leaves [list $current $inst]
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

foreach entry $::bank_clocks {
  lassign $entry bank_name net_name
  set bank [$block findInst $bank_name]
  set net [$block findNet $net_name]
  set pin [$bank findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [tree_leaf_nets $net] {
    lassign $leaf leaf_net flop
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf_net
    }
  }
  if {$best eq ""} {
    set best $net
  }
  $pin connect $best
  puts [format "cts_post: %s/clk on %s, %.1f um from its nearest flop" $bank_name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC reads from
# the built tree.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
