source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tile's chains are 0 to 7 on core_clk and 8 on ring_clk. A level with chains of its own
# beside its blocks' sets the first index and the count of core chains.
set first_chain 0
if {[info exists ::env(SCAN_FIRST_CHAIN)] && $::env(SCAN_FIRST_CHAIN) ne ""} {
  set first_chain $::env(SCAN_FIRST_CHAIN)
}
set core_chains 8
if {[info exists ::env(SCAN_CORE_CHAINS)] && $::env(SCAN_CORE_CHAINS) ne ""} {
  set core_chains $::env(SCAN_CORE_CHAINS)
}
set ring_chain [expr {$first_chain + $core_chains}]
set column_width 2.0

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port that drives it.
proc clock_root {iterm} {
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
    set next ""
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

# FLOPS BY CLOCK
set flops(core_clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists flops($root)]} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Orders flops west to east in columns, up one column and down the next.
proc west_to_east {members column_width} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {int(floor($x / $column_width))}]
    set along [expr {($column % 2 == 0) ? $y : -$y}]
    lappend keyed [list $column $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# A chain must not end on the first stage of a synchroniser, whose input
# comes from the other clock domain.
proc is_sync_first_stage {inst} {
  return [string match "*stage1*" [$inst getName]]
}

proc chain_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# Joins scan_in[k], the flops in order and scan_out[k]. SDFH has only QN, so
# every stage of a chain inverts.
proc stitch {block index order} {
  if {[is_sync_first_stage [lindex $order end]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set scan_in [chain_net $block "scan_in\[$index\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $source
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $source
    }
  }

  # The RTL ties scan_out low; the tie cell is removed with its net.
  set scan_out [chain_net $block "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match "TIE*" [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $source
  puts "scan_stitch: chain $index has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# CORE CHAINS
# Equal bands by count from south to north, so chains differ in length by one
# flop at most.
set core_order [lsort -real -index 2 $flops(core_clk)]
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  stitch $block [expr {$first_chain + $chain}] [west_to_east [lrange $core_order $first $last] $column_width]
}

# RING CHAIN
stitch $block $ring_chain [west_to_east $flops(ring_clk) $column_width]
