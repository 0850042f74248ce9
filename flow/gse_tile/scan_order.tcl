set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set ring_chain 8
set column_width 2.0

set leaf_window 30.0

# The chains are stitched by location after global placement, before any
# clock tree exists. Hops between flops on different leaves then see the
# skew of the tree, and most of them needed hold buffers. Once the tree is
# built, each chain is threaded again leaf by leaf, so that only the hops
# from one leaf to the next see skew. Inside each 30 um stretch from west to
# east the leaves go from the latest clock to the earliest, so that those hops
# launch no earlier than they capture. Needs the constraints and propagated
# clocks loaded.

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port that drives it.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} {
        set next [$pin getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Net behind a scan input's port buffer
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc leaf_arrival {leaf} {
  foreach pin [get_pins -of_objects [get_nets $leaf]] {
    if {[get_property $pin direction] eq "input"} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return 0.0
}

# Orders flops leaf by leaf from west to east, and inside a leaf in columns,
# up one column and down the next.
proc leaf_order {members column_width leaf_window} {
  set leaves [dict create]
  foreach member $members {
    lassign $member inst x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $member
  }
  set keyed {}
  dict for {leaf flops} $leaves {
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    set window [expr {int(floor($sum / [llength $flops] / $leaf_window))}]
    lappend keyed [list $window [leaf_arrival $leaf] $flops]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -decreasing -index 1 $keyed]] {
    set columns {}
    foreach flop [lindex $entry 2] {
      lassign $flop inst x y
      set column [expr {int(floor($x / $column_width))}]
      lappend columns [list $column [expr {($column % 2 == 0) ? $y : -$y}] $inst]
    }
    foreach column [lsort -integer -index 0 [lsort -real -index 1 $columns]] {
      lappend order [lindex $column 2]
    }
  }
  return $order
}

# FLOPS BY CLOCK
set flops(core_clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    error "scan_order: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# CHAINS
# Equal bands by count from south to north, as at placement.
set chains {}
set core_order [lsort -real -index 2 $flops(core_clk)]
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains $chain [leaf_order [lrange $core_order $first $last] $column_width $leaf_window]
}
lappend chains $ring_chain [leaf_order $flops(ring_clk) $column_width $leaf_window]

# Ports are looked up before any scan input is moved.
foreach {index order} $chains {
  set scan_in($index) [scan_input_net [$block findBTerm "scan_in\[$index\]"]]
  if {$scan_in($index) eq "NULL"} {
    error "scan_order: scan_in\[$index\] has no net"
  }
  set scan_out($index) [$block findBTerm "scan_out\[$index\]"]
  set scan_out_buffer($index) ""
  set out_net [$scan_out($index) getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set scan_out_buffer($index) [[$iterm getInst] findITerm A]
      } elseif {[$iterm isInputSignal]} {
        error "scan_order: scan_out\[$index\] shares its net with [[$iterm getInst] getName], so its buffer cannot be rewired"
      }
    }
  }
}

# STITCHING
# A chain must not end on the first stage of a synchroniser, whose input comes
# from the other clock domain. SDFH has only QN, so every stage inverts.
foreach {index order} $chains {
  if {[string match "*stage1*" [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  set source $scan_in($index)
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $source
    set qn [$inst findITerm QN]
    set source [$qn getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $qn connect $source
    }
  }
  if {$scan_out_buffer($index) ne ""} {
    $scan_out_buffer($index) disconnect
    $scan_out_buffer($index) connect $source
  } else {
    $scan_out($index) disconnect
    $scan_out($index) connect $source
  }
  set leaves {}
  foreach inst $order {
    lappend leaves [[[$inst findITerm CLK] getNet] getName]
  }
  puts "scan_order: chain $index has [llength $order] flops on [llength [lsort -unique $leaves]] leaves"
}

# UNUSED BUFFERS
# Buffers that placement repair put on the old hops now drive nothing.
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set unused {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match "clk*" [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend unused $inst
    }
  }
  if {[llength $unused] == 0} {
    break
  }
  foreach inst $unused {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan_order: $removed unused buffers removed"

# DANGLING BUFFERS
# Buffers that repair put on the old scan hops now drive nothing. They are
# removed here, because the router's later repairs were seen to reconnect such
# a buffer's input to an unrelated net.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}
puts "scan_order: removed $removed buffers that drove nothing"
